/* Black-box timing view of one 7:1 LVDS receive front end, as the Hazelnut-LDB specification budgets its port */
library (lvds_rx_7to1) {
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

  type (smp_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 140;
    bit_from : 139;
    bit_to : 0;
    downto : true;
  }
  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 25;
    bit_from : 24;
    bit_to : 0;
    downto : true;
  }

  /* Every figure counts from the forwarded clock at link_clk, so the view
     passes lvds_clk to link_clk without delay. The figures hold at every
     corner. */
  cell (lvds_rx_7to1) {
    interface_timing : true;
    dont_touch : true;
    dont_use : true;

    pin (lvds_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }

    pin (link_clk) {
      direction : output;
      max_capacitance : 0.5;
      timing () {
        related_pin : "lvds_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }

    /* Word n is valid from 5.4 ns to 14.1 ns after rising edge n, so it
       settles by 5.4 ns and the next word starts 14.1 - 13.468 = 0.632 ns
       after edge n + 1. The early time stands in the group with an sdf_cond. */
    bus (smp) {
      bus_type : smp_bus;
      direction : output;
      max_capacitance : 0.5;
      timing () {
        related_pin : "lvds_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("5.4"); }
        cell_fall (scalar) { values ("5.4"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "lvds_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0.632"); }
        cell_fall (scalar) { values ("0.632"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }

    /* Codes are required 6.1 ns before the rising edge. The specification
       gives no hold, so the code must only not change before the edge. */
    bus (code) {
      bus_type : code_bus;
      direction : input;
      capacitance : 0.020;
      timing () {
        related_pin : "lvds_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("6.1"); }
        fall_constraint (scalar) { values ("6.1"); }
      }
      timing () {
        related_pin : "lvds_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
  }
}
