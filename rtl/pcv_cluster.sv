module pcv_cluster
  import pcv_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 fabric_clk,
  input  logic                                 fabric_rst_n,

  input  logic [PARTITIONS-1:0]                in_valid,
  input  logic [PARTITIONS-1:0]                in_sop,
  input  logic [PARTITIONS-1:0]                in_eop,
  input  logic [PARTITIONS*7-1:0]              in_bytes,
  input  logic [PARTITIONS*6-1:0]              in_chan,
  input  logic [PARTITIONS*DATA_BITS-1:0]      in_data,
  input  logic [PARTITIONS*8-1:0]              in_state,
  input  logic [PARTITIONS*32-1:0]             in_offset,

  output logic [PARTITIONS-1:0]                out_valid,
  output logic [PARTITIONS-1:0]                out_sop,
  output logic [PARTITIONS-1:0]                out_eop,
  output logic [PARTITIONS*7-1:0]              out_bytes,
  output logic [PARTITIONS*6-1:0]              out_chan,
  output logic [PARTITIONS*DATA_BITS-1:0]      out_data,
  output logic [PARTITIONS*LANES-1:0]          out_csum_err,
  output logic [PARTITIONS*LANES-1:0]          out_len_err,
  output logic [PARTITIONS-1:0]                out_drop,

  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,

  input  logic                                 scan_en,
  input  logic                                 scan_mode,
  input  logic [PARTITIONS*PART_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [PARTITIONS*PART_CHAINS+TOP_CHAINS-1:0] scan_out
);

  localparam int EVENTS = 2 + LANES;
  localparam int TOP_SCAN = PARTITIONS * PART_CHAINS;

  // core reset, one register for each partition and one for the cluster
  logic [PARTITIONS:0] rst_n_tree;
  logic [PARTITIONS-1:0] part_rst_n;
  logic top_rst_n;

  pcv_reset_sync #(.OUTPUTS(PARTITIONS + 1)) u_reset_sync (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (rst_n_tree)
  );

  assign part_rst_n = rst_n_tree[PARTITIONS-1:0];
  assign top_rst_n = rst_n_tree[PARTITIONS];

  // AHB-Lite slave
  logic                  cmd_req;
  logic [7:0]            cmd_row;
  logic [127:0]          cmd_data;
  logic                  cmd_ack;
  logic                  bcast_busy;
  logic                  interrupted;
  logic [PARTITIONS-1:0] held;
  logic                  count_req;
  logic [2:0]            count_part;
  logic [2:0]            count_index;
  logic                  count_ack;
  logic [31:0]           count_value;

  pcv_ahb_slave u_ahb_slave (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cmd_req       (cmd_req),
    .cmd_row       (cmd_row),
    .cmd_data      (cmd_data),
    .cmd_ack       (cmd_ack),
    .bcast_busy    (bcast_busy),
    .interrupted   (interrupted),
    .core_rst_n    (top_rst_n),
    .cfg_held      (held),
    .count_req     (count_req),
    .count_part    (count_part),
    .count_index   (count_index),
    .count_ack     (count_ack),
    .count_value   (count_value)
  );

  // broadcast engine and cfg_ chain
  logic                                send;
  logic [7:0]                          send_row;
  logic [127:0]                        send_data;
  logic                                ack_all;
  logic                                ack_any;
  logic [PARTITIONS-1:0]               cfg_req;
  logic [PARTITIONS-1:0][7:0]          cfg_addr;
  logic [PARTITIONS-1:0][127:0]        cfg_data;
  logic [PARTITIONS-1:0]               cfg_ack;
  logic [PARTITIONS-1:0]               cfg_held;

  pcv_bcast u_bcast (
    .core_clk    (core_clk),
    .core_rst_n  (top_rst_n),
    .scan_en     (scan_en),
    .cmd_req     (cmd_req),
    .cmd_row     (cmd_row),
    .cmd_data    (cmd_data),
    .cmd_ack     (cmd_ack),
    .busy        (bcast_busy),
    .interrupted (interrupted),
    .send        (send),
    .row         (send_row),
    .data        (send_data),
    .ack_all     (ack_all),
    .ack_any     (ack_any),
    .held        (held)
  );

  pcv_cfg_chain u_cfg_chain (
    .core_clk   (core_clk),
    .core_rst_n (top_rst_n),
    .scan_en    (scan_en),
    .send       (send),
    .row        (send_row),
    .data       (send_data),
    .ack_all    (ack_all),
    .ack_any    (ack_any),
    .held       (held),
    .cfg_req    (cfg_req),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .cfg_held   (cfg_held)
  );

  // counter events, counters and counter reads
  logic [PARTITIONS-1:0]                   stat_valid;
  logic [PARTITIONS-1:0]                   stat_drop;
  logic [PARTITIONS-1:0]                   stat_len_err;
  logic [PARTITIONS-1:0][LANES-1:0]        stat_csum_err;
  logic [PARTITIONS-1:0][EVENTS-1:0]       events;
  logic [PARTITIONS-1:0][EVENTS-1:0][31:0] counts;

  pcv_stat_chain u_stat_chain (
    .core_clk      (core_clk),
    .core_rst_n    (top_rst_n),
    .stat_valid    (stat_valid),
    .stat_drop     (stat_drop),
    .stat_len_err  (stat_len_err),
    .stat_csum_err (stat_csum_err),
    .events        (events)
  );

  pcv_counters u_counters (
    .core_clk   (core_clk),
    .core_rst_n (top_rst_n),
    .scan_en    (scan_en),
    .events     (events),
    .counts     (counts)
  );

  pcv_count_read u_count_read (
    .core_clk    (core_clk),
    .core_rst_n  (top_rst_n),
    .scan_en     (scan_en),
    .count_req   (count_req),
    .count_part  (count_part),
    .count_index (count_index),
    .count_ack   (count_ack),
    .count_value (count_value),
    .counts      (counts)
  );

  // partitions
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_partition
    pcv_partition u_partition (
      .core_clk      (core_clk),
      .core_rst_n    (part_rst_n[part]),
      .in_valid      (in_valid[part]),
      .in_sop        (in_sop[part]),
      .in_eop        (in_eop[part]),
      .in_bytes      (in_bytes[7*part +: 7]),
      .in_chan       (in_chan[6*part +: 6]),
      .in_data       (in_data[DATA_BITS*part +: DATA_BITS]),
      .in_state      (in_state[8*part +: 8]),
      .in_offset     (in_offset[32*part +: 32]),
      .out_valid     (out_valid[part]),
      .out_sop       (out_sop[part]),
      .out_eop       (out_eop[part]),
      .out_bytes     (out_bytes[7*part +: 7]),
      .out_chan      (out_chan[6*part +: 6]),
      .out_data      (out_data[DATA_BITS*part +: DATA_BITS]),
      .out_csum_err  (out_csum_err[LANES*part +: LANES]),
      .out_len_err   (out_len_err[LANES*part +: LANES]),
      .out_drop      (out_drop[part]),
      .cfg_req       (cfg_req[part]),
      .cfg_addr      (cfg_addr[part]),
      .cfg_data      (cfg_data[part]),
      .cfg_ack       (cfg_ack[part]),
      .cfg_held      (cfg_held[part]),
      .stat_valid    (stat_valid[part]),
      .stat_drop     (stat_drop[part]),
      .stat_len_err  (stat_len_err[part]),
      .stat_csum_err (stat_csum_err[part]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[PART_CHAINS*part +: PART_CHAINS]),
      .scan_out      (scan_out[PART_CHAINS*part +: PART_CHAINS])
    );
  end

  // the cluster's own chains are stitched after synthesis
  logic [TOP_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[TOP_SCAN +: TOP_CHAINS];
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
