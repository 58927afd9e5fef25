module pcv_bcast
  import pcv_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  cmd_req,
  input  logic [7:0]            cmd_row,
  input  logic [127:0]          cmd_data,
  output logic                  cmd_ack,

  output logic                  busy,
  output logic                  interrupted,
  output logic                  send,
  output logic [7:0]            row,
  output logic [127:0]          data,
  input  logic                  ack_all,
  input  logic                  ack_any,
  input  logic [PARTITIONS-1:0] held
);

  logic req_synced;
  logic take;
  logic running;
  logic copy_clk;

  pcv_sync u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cmd_req),
    .sync_out (req_synced)
  );

  assign take = req_synced && !cmd_ack && !running;

  // command handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_ack <= 1'b0;
    end else if (take) begin
      cmd_ack <= 1'b1;
    end else if (!req_synced) begin
      cmd_ack <= 1'b0;
    end
  end

  // broadcast handshake with every partition
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      send <= 1'b0;
    end else if (take) begin
      running <= 1'b1;
      send <= 1'b1;
    end else if (send && ack_all) begin
      send <= 1'b0;
    end else if (running && !send && !ack_any) begin
      running <= 1'b0;
    end
  end

  // A write stays in progress until every partition has it in its table, because a core reset
  // loses a write that a partition still holds and must then set STATUS.error.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= running || |held;
    end
  end

  // The flag has no reset of its own. It is set at the edge that enters reset, while the registers above
  // still hold a command, a broadcast or a held write, and it stays set until the core leaves reset, so that
  // the fabric side sees it even when a fabric reset runs at the same time.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      interrupted <= 1'b0;
    end else if (req_synced || cmd_ack || running || busy) begin
      interrupted <= 1'b1;
    end
  end

  // the copy is also the cfg_ stage of the partition next to the north strip
  pcv_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    row <= cmd_row;
    data <= cmd_data;
  end

endmodule
