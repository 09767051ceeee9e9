# Slice spare sites

# ECO 2 at release 1.0 added 8 RVT gates and one LVT flop on clk between the
# exponent bits of out_data and the nonfinite pin slot, where its closing
# stage also put 4 hold buffers. Each site holds twice those kinds.
set spare_sites {
  eco2_exponent {
    anchor {ports {out_data[30] out_data[29] out_data[28] out_data[27] out_data[26] out_data[25] out_data[24]
      out_data[23] out_data[14] out_data[13] out_data[12] out_data[11] out_data[10] out_data[9] out_data[8] out_data[7]}}
    used {AND4x1_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1}
  }
  eco2_nonfinite {
    anchor {ports {out_valid out_data[0]}}
    clock clk
    used {NAND3x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_R 3}
  }
}
