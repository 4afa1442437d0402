/* Hand-made cells for the noise script's tests: round numbers, no kit data */
library (noise_test) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.001, 0.101");
  }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("0.05, 0.75", "0.08, 0.78"); }
        cell_fall (delay_2x2) { values ("0.05, 0.65", "0.08, 0.68"); }
        rise_transition (delay_2x2) { values ("0.03, 0.9", "0.05, 0.92"); }
        fall_transition (delay_2x2) { values ("0.03, 0.8", "0.05, 0.82"); }
      }
    }
  }
  cell (sg13g2_buf_8) {
    pin (A) { direction : input; capacitance : 0.01; }
    pin (X) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("0.04, 0.13", "0.07, 0.16"); }
        cell_fall (delay_2x2) { values ("0.04, 0.12", "0.07, 0.15"); }
        rise_transition (delay_2x2) { values ("0.02, 0.14", "0.04, 0.16"); }
        fall_transition (delay_2x2) { values ("0.02, 0.13", "0.04, 0.15"); }
      }
    }
  }
  cell (sg13g2_dfrbpq_1) {
    pin (CLK) { direction : input; capacitance : 0.002; }
    pin (D) { direction : input; capacitance : 0.002; }
    pin (RESET_B) { direction : input; capacitance : 0.002; }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        cell_rise (delay_2x2) { values ("0.2, 0.9", "0.22, 0.92"); }
        cell_fall (delay_2x2) { values ("0.2, 0.8", "0.22, 0.82"); }
        rise_transition (delay_2x2) { values ("0.03, 0.9", "0.05, 0.92"); }
        fall_transition (delay_2x2) { values ("0.03, 0.8", "0.05, 0.82"); }
      }
    }
  }
}
