/* Small hand-written library for the ban-list cases. Cell names say nothing
   of the function, so the families must be found by function and pin count. */
library (neutral_SLVT_TT_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("2, 20");
  }
  lu_table_template (load_first_2x2) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("2, 20");
    index_2 ("10, 40");
  }

  /* Exclusive OR, weak: 5 kOhm */
  cell (GATE_P) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Z) {
      direction : output;
      function : "A ^ B";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("10, 100", "12, 102"); }
        cell_fall (delay_2x2) { values ("10, 100", "12, 102"); }
      }
      timing () {
        related_pin : "B";
        cell_rise (delay_2x2) { values ("10, 100", "12, 102"); }
        cell_fall (delay_2x2) { values ("10, 100", "12, 102"); }
      }
    }
  }

  /* Exclusive OR, strong: 2 kOhm, with a table indexed load first */
  cell (GATE_Q) {
    area : 0.2;
    pin (A) { direction : input; capacitance : 1.0; }
    pin (B) { direction : input; capacitance : 1.0; }
    pin (Z) {
      direction : output;
      function : "(A B') + (A' B)";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        cell_rise (load_first_2x2) { values ("10, 12", "46, 48"); }
        cell_fall (load_first_2x2) { values ("10, 12", "46, 48"); }
      }
      timing () {
        related_pin : "B";
        cell_rise (load_first_2x2) { values ("10, 12", "46, 48"); }
        cell_fall (load_first_2x2) { values ("10, 12", "46, 48"); }
      }
    }
  }

  /* Exclusive NOR: 3 kOhm */
  cell (GATE_R) {
    area : 0.1;
    pin (P) { direction : input; capacitance : 0.5; }
    pin (Q) { direction : input; capacitance : 0.5; }
    pin (Z) {
      direction : output;
      function : "!(P ^ Q)";
      max_capacitance : 20;
      timing () {
        related_pin : "P";
        cell_rise (delay_2x2) { values ("10, 64", "12, 66"); }
        cell_fall (delay_2x2) { values ("10, 64", "12, 66"); }
      }
    }
  }

  /* Half adder: two inputs but two outputs, so not an exclusive OR */
  cell (GATE_S) {
    area : 0.2;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (S) {
      direction : output;
      function : "A ^ B";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("10, 400", "12, 402"); }
        cell_fall (delay_2x2) { values ("10, 400", "12, 402"); }
      }
    }
    pin (C) {
      direction : output;
      function : "A * B";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("10, 400", "12, 402"); }
        cell_fall (delay_2x2) { values ("10, 400", "12, 402"); }
      }
    }
  }

  /* AND-OR-invert, pins paired A with C and B with D: 4 kOhm */
  cell (GATE_T) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (C) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Z) {
      direction : output;
      function : "!((A * C) + (B * D))";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("10, 82", "12, 84"); }
        cell_fall (delay_2x2) { values ("10, 82", "12, 84"); }
      }
    }
  }

  /* OR-AND-invert: 6 kOhm */
  cell (GATE_U) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (C) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Z) {
      direction : output;
      function : "(!A * !B) + (!C * !D)";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("10, 118", "12, 120"); }
        cell_fall (delay_2x2) { values ("10, 118", "12, 120"); }
      }
    }
  }

  /* Flip-flop */
  cell (STORE_A) {
    area : 0.3;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Q) { direction : output; function : "IQ"; }
  }

  /* Latch */
  cell (STORE_B) {
    area : 0.3;
    latch (IQ, IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Q) { direction : output; function : "IQ"; }
  }

  /* Integrated clock gate */
  cell (STORE_C) {
    area : 0.3;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, \
               L H - : - : H, \
               L - H : - : H, \
               H - - : - : N";
    }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; capacitance : 0.5; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; capacitance : 0.5; }
    pin (SE) { direction : input; clock_gate_test_pin : true; capacitance : 0.5; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * IQ"; }
  }
}
