/* Black-box timing view of the D-PHY transmitter's PPI in mode_a, as the Hazelnut-LDB specification budgets it */
library (dphy_tx_mode_a) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;

  type (data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
    downto : true;
  }
  type (lane_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  /* The inputs are taken 3.75 ns before the rising edge of byte_clk, and
     ready follows the edge by 4.2 ns at most, which is 45% and 50.4% of the
     8.333 ns clk_pll period. The specification gives no hold or earliest
     ready, so both are 0. The figures hold at every corner. */
  cell (dphy_tx) {
    interface_timing : true;
    dont_touch : true;
    dont_use : true;

    pin (byte_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }

    bus (data) {
      bus_type : data_bus;
      direction : input;
      capacitance : 0.020;
      timing () {
        related_pin : "byte_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.75"); }
        fall_constraint (scalar) { values ("3.75"); }
      }
      timing () {
        related_pin : "byte_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }

    bus (req) {
      bus_type : lane_bus;
      direction : input;
      capacitance : 0.020;
      timing () {
        related_pin : "byte_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.75"); }
        fall_constraint (scalar) { values ("3.75"); }
      }
      timing () {
        related_pin : "byte_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }

    bus (lane_en) {
      bus_type : lane_bus;
      direction : input;
      capacitance : 0.020;
      timing () {
        related_pin : "byte_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.75"); }
        fall_constraint (scalar) { values ("3.75"); }
      }
      timing () {
        related_pin : "byte_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }

    pin (clk_req) {
      direction : input;
      capacitance : 0.020;
      timing () {
        related_pin : "byte_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.75"); }
        fall_constraint (scalar) { values ("3.75"); }
      }
      timing () {
        related_pin : "byte_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }

    /* The early time stands in the group with an sdf_cond. */
    pin (ready) {
      direction : output;
      max_capacitance : 0.5;
      timing () {
        related_pin : "byte_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.2"); }
        cell_fall (scalar) { values ("4.2"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "byte_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
