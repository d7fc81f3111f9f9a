/* Written for make test-timing-model: a plain model, one hold and one setup arc on pin a. */
library (case_lib) {
  time_unit : "1ps";
  cell (case_cell) {
    pin("a") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-90.0");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50.0");
        }
      }
    }
  }
}
