/* Black-box timing view of the chip PLL */
library (chip_pll) {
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

  /* clk_out runs at 120 MHz (8.333 ns). Liberty holds no frequency, so the
     chip's constraints create the clock on this pin, with a 50% duty cycle. */
  cell (chip_pll) {
    interface_timing : true;
    dont_touch : true;
    dont_use : true;

    pin (clk_out) {
      direction : output;
      max_capacitance : 0.5;
      max_transition : 0.2;
    }
  }
}
