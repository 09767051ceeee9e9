/* Clock gate without a conditional open-gate arc */
library (no_open_arc) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (GATE_NO_CONDITION) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
      capacitance : 1.0;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
      capacitance : 1.0;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK & ENA";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("15.0"); }
        rise_transition (scalar) { values ("10.0"); }
        cell_fall (scalar) { values ("15.0"); }
        fall_transition (scalar) { values ("10.0"); }
      }
    }
  }
}
