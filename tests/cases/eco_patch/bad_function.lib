/* Deliberate test fault: a function with an operator that Liberty does not have */
library (bad_function) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A # A";
    }
  }
}
