`timescale 1ps/1ps

// shift
// scan_out is printed before scan_in changes, at each falling edge, and the caller compares.
module scan_shift_driver #(
  parameter int CHAINS = 20
) (
  output logic              clk = 1'b0,
  output logic [CHAINS-1:0] scan_in = '0,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int HALF = 490;
  localparam int MOST_CYCLES = 1024;

  always #HALF clk = !clk;

  logic [CHAINS-1:0] pattern [MOST_CYCLES];
  string pattern_file;
  int cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MOST_CYCLES) begin
      $display("SHIFT ERROR: +patterns and +cycles up to %0d are needed", MOST_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $display("SHIFT %0d %b", cycles, scan_out);
    $display("SHIFT END");
    $finish;
  end

endmodule

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int LANES = 3;

  logic core_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic              out_valid;
  logic              out_sop;
  logic              out_eop;
  logic [6:0]        out_bytes;
  logic [5:0]        out_chan;
  logic [511:0]      out_data;
  logic [LANES-1:0]  out_csum_err;
  logic [LANES-1:0]  out_len_err;
  logic              out_drop;
  logic              cfg_ack;
  logic              cfg_held;
  logic              stat_valid;
  logic              stat_drop;
  logic              stat_len_err;
  logic [LANES-1:0]  stat_csum_err;

  // Reset is held, so the bank clock gates open only through their test enable.
  pcv_partition dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .in_valid      (1'b0),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_bytes      (7'd0),
    .in_chan       (6'd0),
    .in_data       (512'd0),
    .in_state      (8'd0),
    .in_offset     (32'd0),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_chan      (out_chan),
    .out_data      (out_data),
    .out_csum_err  (out_csum_err),
    .out_len_err   (out_len_err),
    .out_drop      (out_drop),
    .cfg_req       (1'b0),
    .cfg_addr      (8'd0),
    .cfg_data      (128'd0),
    .cfg_ack       (cfg_ack),
    .cfg_held      (cfg_held),
    .stat_valid    (stat_valid),
    .stat_drop     (stat_drop),
    .stat_len_err  (stat_len_err),
    .stat_csum_err (stat_csum_err),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

module scan_shift_cluster_tb;

  localparam int PARTITIONS = 8;
  localparam int CHAINS = PARTITIONS * 20 + 10;
  localparam int LANES = 3;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [PARTITIONS-1:0]       out_valid;
  logic [PARTITIONS-1:0]       out_sop;
  logic [PARTITIONS-1:0]       out_eop;
  logic [PARTITIONS*7-1:0]     out_bytes;
  logic [PARTITIONS*6-1:0]     out_chan;
  logic [PARTITIONS*512-1:0]   out_data;
  logic [PARTITIONS*LANES-1:0] out_csum_err;
  logic [PARTITIONS*LANES-1:0] out_len_err;
  logic [PARTITIONS-1:0]       out_drop;
  logic                        ahb_hreadyout;
  logic                        ahb_hresp;
  logic [31:0]                 ahb_hrdata;

  // Both clocks shift together, as each chain holds flops of one domain only. With scan_mode set, the
  // partition resets come from flops on the top chains and toggle with the shift data, which is
  // harmless because every clock gate is held open by scan_en.
  pcv_cluster dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .fabric_clk    (clk),
    .fabric_rst_n  (1'b0),
    .in_valid      ('0),
    .in_sop        ('0),
    .in_eop        ('0),
    .in_bytes      ('0),
    .in_chan       ('0),
    .in_data       ('0),
    .in_state      ('0),
    .in_offset     ('0),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_chan      (out_chan),
    .out_data      (out_data),
    .out_csum_err  (out_csum_err),
    .out_len_err   (out_len_err),
    .out_drop      (out_drop),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
