# Top spare sites

# ECO 2 at release 1.0 added 29 LVT gates and 9 LVT flops to the error-clear
# block, 5 of them on clk and 4 on hclk, and its closing stage 3 hold buffers
# there. Each site holds twice the kinds of its own side of the crossing. The
# clear's write decode, which the ECO copies for the new mask bit, stands
# under the hwdata pins, 40 um west of the clear block. Its site holds the
# buffer of hwdata[1] and the OA21 of the new pending bit too: on the first
# 1.1 placement their nearest spares of the other sites were 21.0 and 21.5 um
# away, beyond the 20 um reach.
set spare_sites {
  eco2_clear_core {
    anchor {instances {u_clear_core/*}}
    clock clk
    used {SDFHx1_ASAP7_75t_L 5 AO31x2_ASAP7_75t_L 4 AOI21x1_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 5 AND4x1_ASAP7_75t_L 1
      NOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_R 1}
  }
  eco2_clear_fabric {
    anchor {instances {u_clear_fabric/* u_ahb_regs/u_status_sync/*}}
    clock hclk
    used {SDFHx1_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 3 AND2x2_ASAP7_75t_L 2
      OA21x2_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 OA31x2_ASAP7_75t_L 1
      BUFx2_ASAP7_75t_R 2}
  }
  eco2_write_decode {
    anchor {ports {hwdata[0] hwdata[1]}}
    clock hclk
    used {AND4x1_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1}
  }
}
