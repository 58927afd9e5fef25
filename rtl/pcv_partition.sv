module pcv_partition
  import pcv_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   in_valid,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic [6:0]             in_bytes,
  input  logic [5:0]             in_chan,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [7:0]             in_state,
  input  logic [31:0]            in_offset,

  output logic                   out_valid,
  output logic                   out_sop,
  output logic                   out_eop,
  output logic [6:0]             out_bytes,
  output logic [5:0]             out_chan,
  output logic [DATA_BITS-1:0]   out_data,
  output logic [LANES-1:0]       out_csum_err,
  output logic [LANES-1:0]       out_len_err,
  output logic                   out_drop,

  input  logic                   cfg_req,
  input  logic [7:0]             cfg_addr,
  input  logic [127:0]           cfg_data,
  output logic                   cfg_ack,
  output logic                   cfg_held,

  output logic                   stat_valid,
  output logic                   stat_drop,
  output logic                   stat_len_err,
  output logic [LANES-1:0]       stat_csum_err,

  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int HISTORY = 3;
  localparam int RANGE_BITS = PH_PROTO_LSB;
  localparam int ACC_BITS = 36;
  localparam int SHARE = (32 + LANES - 1) / LANES;

  typedef struct packed {
    logic                 sop;
    logic                 eop;
    logic [6:0]           bytes;
    logic [5:0]           chan;
    logic [DATA_BITS-1:0] data;
  } beat_t;

  // valid bits
  logic [6:0] valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[5:0], in_valid};
      out_valid <= valid[6];
    end
  end

  // beat banks, each clocked only when the stage before holds a beat
  logic [7:0] bank_enable;
  logic [7:0] bank_clk;
  beat_t [7:0] bank_in;
  beat_t [7:0] beat;

  // the egress bank holds its last beat through a reset, as the ports must
  assign bank_enable = {valid[6] && core_rst_n, valid[5:0], in_valid};
  assign bank_in[0] = {in_sop, in_eop, in_bytes, in_chan, in_data};

  for (genvar stage = 1; stage < 8; stage++) begin : g_bank_in
    assign bank_in[stage] = beat[stage-1];
  end

  for (genvar stage = 0; stage < 8; stage++) begin : g_bank
    beat_t bank;

    pcv_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[stage])
    );

    always_ff @(posedge bank_clk[stage]) begin
      bank <= bank_in[stage];
    end

    assign beat[stage] = bank;
  end

  // r0: ingress
  logic [7:0]  r0_state;
  logic [31:0] r0_offset;

  always_ff @(posedge bank_clk[0]) begin
    r0_state <= in_state;
    r0_offset <= in_offset;
  end

  // s1: program table
  logic [127:0] table_row;

  pcv_table_ram u_table (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cfg_req   (cfg_req),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack),
    .cfg_held  (cfg_held),
    .read_en   (valid[0] && beat[0].sop),
    .read_addr (r0_state),
    .read_data (table_row)
  );

  // s1: channel flags
  logic [7:0] flag_index;
  logic       flag_orphan;

  pcv_chan_flags u_flags (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (valid[0]),
    .sop    (beat[0].sop),
    .eop    (beat[0].eop),
    .chan   (beat[0].chan),
    .index  (flag_index),
    .orphan (flag_orphan)
  );

  // s1: source of the range state, decided a cycle ahead
  // bit 0 is the table, bits 1 to 5 are r2 to r6 once this beat is in r1, bit 6 is the context word
  logic [6:0] range_select;

  always_comb begin
    range_select = 7'b1000000;
    for (int stage = 5; stage >= 1; stage--) begin
      if (valid[stage] && beat[stage].chan == beat[0].chan) begin
        range_select = 7'd1 << stage;
      end
    end
    if (beat[0].sop) begin
      range_select = 7'b0000001;
    end
  end

  // r1
  logic [31:0] r1_offset;
  logic [7:0]  r1_index;
  logic        r1_orphan;
  logic [6:0]  r1_range_select;

  always_ff @(posedge bank_clk[1]) begin
    r1_offset <= r0_offset;
    r1_index <= flag_index;
    r1_orphan <= flag_orphan;
    r1_range_select <= range_select;
  end

  // s1: offsets of the range state
  logic [31:0]      context_offset;
  logic [6:0][31:0] offset_source;
  logic [31:0]      range_offset;
  logic [31:0]      r2_offset;
  logic [31:0]      r3_offset;
  logic [31:0]      r4_offset;
  logic [31:0]      r5_offset;
  logic [31:0]      r6_offset;

  assign offset_source[0] = r1_offset;
  assign offset_source[1] = r2_offset;
  assign offset_source[2] = r3_offset;
  assign offset_source[3] = r4_offset;
  assign offset_source[4] = r5_offset;
  assign offset_source[5] = r6_offset;
  assign offset_source[6] = context_offset;

  always_comb begin
    range_offset = '0;
    for (int source = 0; source < 7; source++) begin
      range_offset |= offset_source[source] & {32{r1_range_select[source]}};
    end
  end

  // r2
  logic [7:0] r2_index;
  logic       r2_orphan;
  logic [6:0] r2_range_select;

  always_ff @(posedge bank_clk[2]) begin
    r2_offset <= range_offset;
    r2_index <= r1_index;
    r2_orphan <= r1_orphan;
    r2_range_select <= r1_range_select;
  end

  // s2, s3: valid and zero bytes, byte count
  logic [6:0]            beat_bytes;
  logic [6:0]            beat_bytes_s3;
  logic [BEAT_BYTES-1:0] byte_valid;
  logic [BEAT_BYTES-1:0] byte_zero;

  assign beat_bytes = beat[2].eop && beat[2].bytes != 7'd0 && beat[2].bytes <= 7'd64 ? beat[2].bytes : 7'd64;
  assign beat_bytes_s3 = beat[3].eop && beat[3].bytes != 7'd0 && beat[3].bytes <= 7'd64 ? beat[3].bytes : 7'd64;

  for (genvar k = 0; k < BEAT_BYTES; k++) begin : g_byte
    assign byte_valid[k] = 7'(k) < beat_bytes;
    assign byte_zero[k] = beat[2].data[8*k +: 8] == 8'd0;
  end

  // history of context writes, as it will be after this edge
  logic [HISTORY-1:0]      history_valid;
  logic [HISTORY-1:0][5:0] history_chan;
  logic [HISTORY-1:0]      next_history_valid;
  logic [HISTORY-1:0][5:0] next_history_chan;

  assign next_history_valid = valid[6] ? {history_valid[HISTORY-2:0], 1'b1} : history_valid;
  assign next_history_chan = valid[6] ? {history_chan[HISTORY-2:0], beat[6].chan} : history_chan;

  // s2: enclosing lane of each lane, one-hot
  logic [LANES-1:0][7:0]       lane_a_start;
  logic [LANES-1:0][1:0]       lane_len_kind;
  logic [LANES-1:0][LANES-1:0] enclosing;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_enclosing
    logic [LANES-1:0] outer_lane;

    always_comb begin
      outer_lane = '0;
      for (int outer = 0; outer < lane; outer++) begin
        if (lane_len_kind[outer] != LEN_NONE && lane_a_start[outer] < lane_a_start[lane]) begin
          outer_lane = (LANES)'(1) << outer;
        end
      end
    end

    assign enclosing[lane] = outer_lane;
  end

  // r3, r4
  logic                        r3_orphan;
  logic [14:0]                 r3_count;
  logic                        r3_oversize;
  logic [7:0]                  r3_index;
  logic [7:0]                  r3_next_index;
  logic [LANES-1:0][LANES-1:0] r3_enclosing;
  logic                        r4_orphan;
  logic [14:0]                 r4_count;
  logic                        r4_oversize;
  logic [LANES-1:0][LANES-1:0] r4_enclosing;

  always_ff @(posedge bank_clk[3]) begin
    r3_offset <= r2_offset;
    r3_orphan <= r2_orphan;
    r3_count <= {{1'b0, r2_index} + {8'd0, beat_bytes[6]}, beat_bytes[5:0]};
    r3_oversize <= r2_index == 8'd255;
    r3_index <= r2_index;
    r3_next_index <= r2_index == 8'd255 ? r2_index : r2_index + 8'd1;
    r3_enclosing <= enclosing;
  end

  // s3: source of the accumulate state
  // a beat right behind another of its channel takes the sum from r6 in s5, and for any other s4 picks it from
  // r6 (bit 0), the history as it will be (bits 1 to 3) or the context word (bit 4), none on sop
  logic               acc_near;
  logic [HISTORY+1:0] acc_select;

  always_comb begin
    acc_select = (HISTORY + 2)'(1) << (HISTORY + 1);
    for (int entry = HISTORY - 1; entry >= 0; entry--) begin
      if (next_history_valid[entry] && next_history_chan[entry] == beat[3].chan) begin
        acc_select = (HISTORY + 2)'(1) << (entry + 1);
      end
    end
    if (valid[5] && beat[5].chan == beat[3].chan) begin
      acc_select = (HISTORY + 2)'(1);
    end
    acc_near = valid[4] && beat[4].chan == beat[3].chan;
    if (beat[3].sop) begin
      acc_select = '0;
      acc_near = 1'b0;
    end
  end

  logic               r4_acc_near;
  logic [HISTORY+1:0] r4_acc_select;

  always_ff @(posedge bank_clk[4]) begin
    r4_offset <= r3_offset;
    r4_orphan <= r3_orphan;
    r4_count <= r3_count;
    r4_oversize <= r3_oversize;
    r4_enclosing <= r3_enclosing;
    r4_acc_near <= acc_near;
    r4_acc_select <= acc_select;
  end

  // r5
  logic r5_orphan;
  logic r5_oversize;

  always_ff @(posedge bank_clk[5]) begin
    r5_offset <= r4_offset;
    r5_orphan <= r4_orphan;
    r5_oversize <= r4_oversize;
  end

  // r6
  logic r6_orphan;
  logic r6_oversize;

  always_ff @(posedge bank_clk[6]) begin
    r6_offset <= r5_offset;
    r6_orphan <= r5_orphan;
    r6_oversize <= r5_oversize;
  end

  // history of context writes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= next_history_valid;
    end
  end

  always_ff @(posedge bank_clk[7]) begin
    history_chan <= next_history_chan;
  end

  // lanes
  logic [LANES-1:0][RANGE_BITS-1:0] lane_range;
  logic [LANES-1:0][ACC_BITS-1:0]   lane_acc;
  logic [LANES-1:0][63:0]           context_write;
  logic [LANES-1:0]                 lane_csum_err;
  logic [LANES-1:0]                 lane_len_err;
  logic [LANES-1:0]                 lane_drop;
  logic [LANES-1:0][6:0]            lane_cut;
  logic [LANES-1:0][6:0]            enclosing_cut;
  logic [LANES-1:0][16:0]           lane_declared;
  logic [LANES-1:0]                 lane_declared_known;
  logic [LANES-1:0][16:0]           enclosing_declared;
  logic [LANES-1:0]                 enclosing_known;

  // s3, s4: cut and declared end of the enclosing lane
  // a lane with no enclosing lane sees a cut of 64 and an unknown end, so nothing is trimmed
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
    logic [6:0]  cut;
    logic [16:0] declared;
    logic        known;

    always_comb begin
      cut = r3_enclosing[lane] == '0 ? 7'd64 : 7'd0;
      declared = '0;
      known = 1'b0;
      for (int outer = 0; outer < LANES; outer++) begin
        if (r3_enclosing[lane][outer]) begin
          cut |= lane_cut[outer];
        end
        if (r4_enclosing[lane][outer]) begin
          declared |= lane_declared[outer];
          known |= lane_declared_known[outer];
        end
      end
    end

    assign enclosing_cut[lane] = cut;
    assign enclosing_declared[lane] = declared;
    assign enclosing_known[lane] = known;
  end

  // each lane's context word holds its own share of the offsets in bits 53 and up
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = SHARE * lane;
    localparam int WIDTH = (SHARE * (lane + 1) > 32 ? 32 : SHARE * (lane + 1)) - LOW;

    logic [63:0] read_word;

    pcv_context_ram u_context (
      .clk        (core_clk),
      .read_en    (valid[0]),
      .read_addr  (beat[0].chan),
      .read_data  (read_word),
      .write_en   (valid[6]),
      .write_addr (beat[6].chan),
      .write_data (context_write[lane])
    );

    assign context_offset[LOW +: WIDTH] = read_word[53 +: WIDTH];
    assign context_write[lane] = 64'({r6_offset[LOW +: WIDTH], lane_range[lane], lane_acc[lane]});

    pcv_lane #(
      .HISTORY (HISTORY)
    ) u_lane (
      .clk_r2             (bank_clk[2]),
      .clk_r3             (bank_clk[3]),
      .clk_r4             (bank_clk[4]),
      .clk_r5             (bank_clk[5]),
      .clk_r6             (bank_clk[6]),
      .clk_r7             (bank_clk[7]),
      .range_select       (r1_range_select),
      .sop_r1             (beat[1].sop),
      .table_desc         (table_row[DESC_WIDTH*lane +: DESC_USED]),
      .context_word       (read_word[52:0]),
      .range_offset       (range_offset),
      .index_r2           (r2_index),
      .byte_valid_r2      (byte_valid),
      .byte_zero_r2       (byte_zero),
      .data_r2            (beat[2].data),
      .range_select_r2    (r2_range_select),
      .a_start_r2         (lane_a_start[lane]),
      .len_kind_r2        (lane_len_kind[lane]),
      .index_r3           (r3_index),
      .next_index_r3      (r3_next_index),
      .bytes_s3           (beat_bytes_s3),
      .cut_s3             (lane_cut[lane]),
      .enclosing_cut      (enclosing_cut[lane]),
      .data_r4            (beat[4].data),
      .count_r4           (r4_count),
      .declared_r4        (lane_declared[lane]),
      .declared_known_r4  (lane_declared_known[lane]),
      .enclosing_declared (enclosing_declared[lane]),
      .enclosing_known    (enclosing_known[lane]),
      .acc_near_r4        (r4_acc_near),
      .acc_select_r4      (r4_acc_select),
      .oversize_r6        (r6_oversize),
      .range_r6           (lane_range[lane]),
      .acc_r6             (lane_acc[lane]),
      .csum_err           (lane_csum_err[lane]),
      .len_err            (lane_len_err[lane]),
      .drop               (lane_drop[lane])
    );
  end

  // s6: verdict
  logic             closing;
  logic [LANES-1:0] csum_err;
  logic [LANES-1:0] len_err;
  logic             drop;

  assign closing = beat[6].eop && !r6_orphan;
  assign csum_err = closing ? lane_csum_err : '0;
  assign len_err = closing ? lane_len_err : '0;
  assign drop = beat[6].eop && (r6_orphan || |lane_drop);

  // r7: egress
  // the framing and verdict bits are reset, so no control output is unknown before the first beat
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_csum_err <= '0;
      out_len_err <= '0;
      out_drop <= 1'b0;
    end else if (valid[6]) begin
      out_sop <= beat[6].sop;
      out_eop <= beat[6].eop;
      out_csum_err <= csum_err;
      out_len_err <= len_err;
      out_drop <= drop;
    end
  end

  assign out_bytes = beat[7].bytes;
  assign out_chan = beat[7].chan;
  assign out_data = beat[7].data;

  // counter events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_valid <= 1'b0;
      stat_drop <= 1'b0;
      stat_len_err <= 1'b0;
      stat_csum_err <= '0;
    end else begin
      stat_valid <= valid[6] && beat[6].eop;
      stat_drop <= valid[6] && drop;
      stat_len_err <= valid[6] && |len_err;
      stat_csum_err <= valid[6] ? csum_err : '0;
    end
  end

  assign scan_out = '0;

endmodule
