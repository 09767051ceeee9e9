# Statistics unit spare sites

# ECO 1 at release 1.0 added 20 LVT gates beside the max-select loop. Each
# site holds twice the kinds that it used there. The 4 hold buffers of its
# closing stage went to stat_data inputs on the west edge, which the grid covers.
set spare_sites {
  eco1_max_select {
    anchor {instances {u_inflight/g_slot*.max*}}
    used {AND5x1_ASAP7_75t_L 1 AND4x1_ASAP7_75t_L 3 OR5x1_ASAP7_75t_L 8 OR3x1_ASAP7_75t_L 2}
  }
  eco1_operand {
    anchor {instances {u_scale/operand_smaller*}}
    used {AND4x1_ASAP7_75t_L 1 OR5x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1}
  }
}
