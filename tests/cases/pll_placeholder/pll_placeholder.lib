library (pll_placeholder) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  cell (pll_placeholder) {
    area : 1228.081936;
    dont_use : true;
    dont_touch : true;
    pin (clk_out) {
      direction : output;
    }
  }
}
