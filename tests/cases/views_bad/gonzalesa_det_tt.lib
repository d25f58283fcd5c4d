/* ----------------------------------------------------------------------------
   gonzalesa_det_tt.lib
   Timing model with a late sample input and LLR outputs on pclk
   ---------------------------------------------------------------------------- */
library (gonzalesa_det_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,10");
  }
  cell ("gonzalesa_det") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("smp_valid") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
        fall_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("100,102", \
                 "101,103");
        }
        fall_constraint(check) {
          values("100,102", \
                 "101,103");
        }
      }
    }
    pin("smp_data[0]") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("500,502", \
                 "501,503");
        }
        fall_constraint(check) {
          values("500,502", \
                 "501,503");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("100,102", \
                 "101,103");
        }
        fall_constraint(check) {
          values("100,102", \
                 "101,103");
        }
      }
    }
    pin("smp_data[1]") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
        fall_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("100,102", \
                 "101,103");
        }
        fall_constraint(check) {
          values("100,102", \
                 "101,103");
        }
      }
    }
    pin("smp_data[2]") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
        fall_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("100,102", \
                 "101,103");
        }
        fall_constraint(check) {
          values("100,102", \
                 "101,103");
        }
      }
    }
    pin("llr_ready") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
        fall_constraint(check) {
          values("-40,-38", \
                 "-39,-37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("100,102", \
                 "101,103");
        }
        fall_constraint(check) {
          values("100,102", \
                 "101,103");
        }
      }
    }
    pin("psel") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-100,-98", \
                 "-99,-97");
        }
        fall_constraint(check) {
          values("-100,-98", \
                 "-99,-97");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("50,52", \
                 "51,53");
        }
        fall_constraint(check) {
          values("50,52", \
                 "51,53");
        }
      }
    }
    pin("smp_ready") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("280,290", \
                 "281,291");
        }
        cell_fall(delay) {
          values("280,290", \
                 "281,291");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("300,310", \
                 "301,311");
        }
        cell_fall(delay) {
          values("300,310", \
                 "301,311");
        }
      }
    }
    pin("llr_valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("280,290", \
                 "281,291");
        }
        cell_fall(delay) {
          values("280,290", \
                 "281,291");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("300,310", \
                 "301,311");
        }
        cell_fall(delay) {
          values("300,310", \
                 "301,311");
        }
      }
    }
    pin("llr_data[0]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("280,290", \
                 "281,291");
        }
        cell_fall(delay) {
          values("280,290", \
                 "281,291");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("300,310", \
                 "301,311");
        }
        cell_fall(delay) {
          values("300,310", \
                 "301,311");
        }
      }
    }
    pin("llr_data[1]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("280,290", \
                 "281,291");
        }
        cell_fall(delay) {
          values("280,290", \
                 "281,291");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("300,310", \
                 "301,311");
        }
        cell_fall(delay) {
          values("300,310", \
                 "301,311");
        }
      }
    }
    pin("prdata[0]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("380,390", \
                 "381,391");
        }
        cell_fall(delay) {
          values("380,390", \
                 "381,391");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("400,410", \
                 "401,411");
        }
        cell_fall(delay) {
          values("400,410", \
                 "401,411");
        }
      }
    }
  }
}
