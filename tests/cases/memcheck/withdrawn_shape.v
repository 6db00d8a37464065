// Netlist with one table bank on the withdrawn 256x128 shape, for the memory check's failing case.
module btu_part_table_old (input clk);
  fakeram_256x64 u_bank0_low (.clk(clk));
  fakeram_256x64 u_bank0_high (.clk(clk));
  fakeram_256x128 u_bank1 (.clk(clk));
endmodule
