library (dogfish_beq_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("cap_data") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("mac_data") {
    base_type : array;
    data_type : bit;
    bit_width : 63;
    bit_from : 62;
    bit_to : 0;
  }
  type ("tap_data") {
    base_type : array;
    data_type : bit;
    bit_width : 180;
    bit_from : 179;
    bit_to : 0;
  }
  cell ("dogfish_beq") {
    pin ("clk_fast") {
      direction : input;
    }
    pin ("rst_n") {
      direction : input;
    }
    pin ("scan_en") {
      direction : input;
    }
    pin ("scan_mode") {
      direction : input;
    }
    bus ("scan_in") {
      bus_type : scan_in;
      direction : input;
    }
    bus ("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
    pin ("clk_cap") {
      direction : input;
    }
    pin ("cap_rst_n") {
      direction : input;
    }
    bus ("cap_data") {
      bus_type : cap_data;
      direction : input;
    }
    pin ("cap_valid") {
      direction : input;
    }
    pin ("cap_start") {
      direction : input;
    }
    bus ("mac_data") {
      bus_type : mac_data;
      direction : input;
    }
    pin ("mac_valid") {
      direction : input;
    }
    pin ("mac_ready") {
      direction : output;
    }
    bus ("tap_data") {
      bus_type : tap_data;
      direction : output;
    }
    pin ("tap_valid") {
      direction : input;
    }
  }
}
