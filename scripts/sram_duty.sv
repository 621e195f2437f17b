// ==========================================================================
// sram_duty.sv : enable and write cycles of each SRAM
// ==========================================================================

package pst_sram_duty_pkg;

  int     instances = 0;
  int     reported  = 0;
  longint enable_total;
  longint write_total;
  longint cycle_total;

endpackage

module pst_sram_duty (
  input logic clk,
  input logic reset_n,
  input logic enable,
  input logic write
);

  import pst_sram_duty_pkg::*;

  string  name;
  bit     released = 0;
  longint enable_cycles = 0;
  longint write_cycles = 0;
  longint cycles = 0;

  // Wrapper path below the design
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 8);
    if (name.substr(0, 10) == "pst_tb.dut.") begin
      name = name.substr(11, name.len() - 1);
    end
    instances++;
  end

  // Counted from the first release of rst_n, on the edges that the macro
  // samples
  always @(posedge clk) begin
    released = released || reset_n === 1'b1;
    if (released) begin
      cycles++;
      if (enable === 1'b1) begin
        enable_cycles++;
      end
      if (enable === 1'b1 && write === 1'b1) begin
        write_cycles++;
      end
    end
  end

  // The last instance to report gives the sum.
  final begin
    $display("SRAM_DUTY %s enable %0d write %0d cycles %0d", name, enable_cycles, write_cycles, cycles);
    enable_total += enable_cycles;
    write_total  += write_cycles;
    cycle_total  += cycles;
    reported++;
    if (reported == instances) begin
      $display("SRAM_DUTY_TOTAL srams %0d enable %0d write %0d cycles %0d", instances, enable_total,
               write_total, cycle_total);
    end
  end

endmodule

bind pst_sram_256x64 pst_sram_duty u_duty (
  .clk     (clk),
  .reset_n (pst_tb.rst_n),
  .enable  (enable),
  .write   (write)
);

bind pst_sram_256x128 pst_sram_duty u_duty (
  .clk     (clk),
  .reset_n (pst_tb.rst_n),
  .enable  (enable),
  .write   (write)
);
