library (ord_tile_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("ord_tile") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("cpl_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("571.0");
        }
      }
    }
  }
}
