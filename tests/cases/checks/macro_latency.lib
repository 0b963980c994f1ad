/* Local-store macro view with 120 ps of clock latency inside the macro */
library (macro_latency) {
  time_unit : "1ns";
  cell (fakeram_256x64) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("0.120");
        }
        cell_fall (scalar) {
          values ("0.110");
        }
      }
    }
  }
}
