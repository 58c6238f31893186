// Probes of the core for the header_lost bench run
// They reach inside the design, which the sign-off's bench must not, so only
// the change's bench run binds them into the bench. Every name they read is
// the same in the frozen RTL.
module wcd_tb_probes (
  input wire clk,
  input wire clear,
  input wire refused
);

  initial wcd_tb.probes_bound = 1'b1;

  always @(negedge clk) begin
    if (clear === 1'b1)
      wcd_tb.clear_cycles.push_back(wcd_tb.now);
    if (refused === 1'b1)
      wcd_tb.token_loss_cycles.push_back(wcd_tb.now);
  end

endmodule

bind wcd_tb wcd_tb_probes probes (
  .clk     (clk),
  .clear   (dut.u_cdc.clear),
  .refused (dut.u_run_queue.token_refused)
);
