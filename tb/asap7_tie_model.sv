// Simulation models of the ASAP7 tie cells

// The modules keep the cells' names, so they cannot match the file name.
/* verilator lint_off DECLFILENAME */
module TIEHIx1_ASAP7_75t_R (output logic H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output logic L);
  assign L = 1'b0;
endmodule
/* verilator lint_on DECLFILENAME */
