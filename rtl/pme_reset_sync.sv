// ============================================================================
// pme_reset_sync.sv  Reset synchronizer and pipeline
// ============================================================================

module pme_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic ports_closed,
  output logic rst
);

  // Synchronizer
  // The first stage samples the asynchronous pin, so neither stage has a reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1;
  end

  // Reset pipeline
  logic pipe_stage1;
  logic pipe_stage2;

  always_ff @(posedge clk) begin
    pipe_stage1 <= ~sync_stage2;
    pipe_stage2 <= pipe_stage1;
  end

  // Outputs
  assign ports_closed = ~sync_stage2 | pipe_stage2;
  assign rst          = pipe_stage2;

endmodule
