library (tiny_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (tiny) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20"); }
      }
    }
    bus("en") {
      bus_type : en;
      direction : input;
      pin("en[0]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("20"); }
        }
      }
      pin("en[1]") {
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("140"); }
        cell_fall(scalar) { values("140"); }
      }
    }
    pin("rdy") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("100"); }
        cell_fall(scalar) { values("100"); }
      }
    }
    pin("test_en") {
      direction : input;
      capacitance : 0.5;
    }
  }
}
