library (tiny_typical) {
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
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("20"); }
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("120"); }
        cell_fall(scalar) { values("120"); }
      }
    }
    pin("rdy") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("150"); }
        cell_fall(scalar) { values("150"); }
      }
    }
    pin("test_en") {
      direction : input;
      capacitance : 0.5;
    }
  }
}
