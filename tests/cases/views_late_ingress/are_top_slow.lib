/* are_top of eight ports and a clock, whose s0_in_valid asks 700 ps of setup */
library (are_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (are_top) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin (s0_in_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("700"); }
        fall_constraint (scalar) { values ("700"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("250"); }
        fall_constraint (scalar) { values ("250"); }
      }
    }
    pin (s0_out_ready) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("250"); }
        fall_constraint (scalar) { values ("250"); }
      }
    }
    pin (cfg_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("250"); }
        fall_constraint (scalar) { values ("250"); }
      }
    }
    pin (nack_ready) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("250"); }
        fall_constraint (scalar) { values ("250"); }
      }
    }
    pin (s0_in_ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("420"); }
        cell_fall (scalar) { values ("420"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (s0_out_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("420"); }
        cell_fall (scalar) { values ("420"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (cfg_ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("420"); }
        cell_fall (scalar) { values ("420"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (nack_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("420"); }
        cell_fall (scalar) { values ("420"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
