/* The slow view as written with 25 ps of clock driver counted in: the
   clock-to-output and hold arcs 25 ps larger and the setup arc 25 ps
   smaller. */
library (case_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100;

  cell (case_block) {
    area : 9.33;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 6.5;
      timing () {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("146.1"); }
        fall_constraint (scalar) { values ("146.1"); }
      }
    }
    pin (d) {
      direction : input;
      capacitance : 1.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-24.8"); }
        fall_constraint (scalar) { values ("-24.8"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("65.7"); }
        fall_constraint (scalar) { values ("65.7"); }
      }
    }
    pin (q) {
      direction : output;
      capacitance : 0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("210.2"); }
        cell_fall (scalar) { values ("205.7"); }
        rise_transition (scalar) { values ("71.9"); }
        fall_transition (scalar) { values ("54.1"); }
      }
    }
  }
}
