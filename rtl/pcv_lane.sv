module pcv_lane
  import pcv_pkg::*;
#(
  parameter int HISTORY = 3
) (
  input  logic                          clk_r2,
  input  logic                          clk_r3,
  input  logic                          clk_r4,
  input  logic                          clk_r5,
  input  logic                          clk_r6,
  input  logic                          clk_r7,

  input  logic [6:0]                    range_select,
  input  logic                          sop_r1,
  input  logic [DESC_USED-1:0]          table_desc,
  input  logic [52:0]                   context_word,
  input  logic [31:0]                   range_offset,

  input  logic [7:0]                    index_r2,
  input  logic [BEAT_BYTES-1:0]         byte_valid_r2,
  input  logic [BEAT_BYTES-1:0]         byte_zero_r2,
  input  logic [DATA_BITS-1:0]          data_r2,
  input  logic [6:0]                    range_select_r2,
  output logic [7:0]                    a_start_r2,
  output logic [1:0]                    len_kind_r2,

  input  logic [7:0]                    index_r3,
  input  logic [7:0]                    next_index_r3,
  input  logic [6:0]                    bytes_s3,
  output logic [6:0]                    cut_s3,
  input  logic [6:0]                    enclosing_cut,

  input  logic [DATA_BITS-1:0]          data_r4,
  input  logic [14:0]                   count_r4,
  output logic [16:0]                   declared_r4,
  output logic                          declared_known_r4,
  input  logic [16:0]                   enclosing_declared,
  input  logic                          enclosing_known,

  input  logic                          acc_near_r4,
  input  logic [HISTORY+1:0]            acc_select_r4,

  input  logic                          oversize_r6,
  output logic [PH_PROTO_LSB-1:0]       range_r6,
  output logic [35:0]                   acc_r6,
  output logic                          csum_err,
  output logic                          len_err,
  output logic                          drop
);

  localparam int RANGE_BITS = PH_PROTO_LSB;
  localparam int ACC_BITS = 36;
  localparam int TREE_TERMS = WORDS + 1;

  // five carry-save levels in s4, three in s5 and a last one with the previous sum
  localparam int HEAD_TERMS = 5;

  typedef struct packed {
    logic        csum_lo_zero;
    logic        csum_hi_zero;
    logic        len_lo_taken;
    logic        len_hi_taken;
    logic [15:0] len;
    logic [15:0] sum;
  } acc_t;

  // length field as captured so far, with the bytes of the channel's next beat below the declared end
  typedef struct packed {
    logic [6:0]  cut;
    logic        lo_taken;
    logic        hi_taken;
    logic [15:0] len;
  } field_t;

  // a byte limit is registered half decoded, so that s4 spends one gate a byte on it: group g of eight bytes
  // lies below the limit when group[g+1] is set, and up to the bytes set in low when group[g] alone is set
  typedef struct packed {
    logic [8:1] group;
    logic [6:0] low;
  } limit_t;

  function automatic logic [7:0] layer_offset(logic [31:0] offset, logic [1:0] layer);
    return offset[8*layer +: 8];
  endfunction

  // bytes of the beat below a packet position
  function automatic logic [6:0] beat_limit(logic [16:0] position, logic [7:0] index);
    logic [10:0] beat;
    beat = position[16:6];
    if ({3'd0, index} < beat) begin
      return 7'd64;
    end
    if ({3'd0, index} == beat) begin
      return {1'b0, position[5:0]};
    end
    return 7'd0;
  endfunction

  function automatic limit_t decode(logic [6:0] limit);
    logic [8:1] group;
    logic [6:0] low;
    for (int index = 1; index < 9; index++) begin
      group[index] = limit[6:3] >= 4'(index);
    end
    for (int index = 0; index < 7; index++) begin
      low[index] = limit[2:0] > 3'(index);
    end
    return {group, low};
  endfunction

  function automatic logic [BEAT_BYTES-1:0] below(limit_t limit);
    logic [BEAT_BYTES-1:0] mask;
    logic [8:0]            group;
    logic [7:0]            low;
    group = {limit.group, 1'b1};
    low = {1'b0, limit.low};
    for (int k = 0; k < BEAT_BYTES; k++) begin
      mask[k] = group[k/8+1] || (group[k/8] && low[k%8]);
    end
    return mask;
  endfunction

  // the upper half of the doubled sum is a + b with its carry out added back in at bit 0
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    return 16'(({a, a} + {b, b}) >> 16);
  endfunction

  // s1: range state
  logic [RANGE_BITS-1:0]      range_r2;
  logic [RANGE_BITS-1:0]      range_r3;
  logic [RANGE_BITS-1:0]      range_r4;
  logic [RANGE_BITS-1:0]      range_r5;
  logic [6:0][RANGE_BITS-1:0] range_source;
  logic [RANGE_BITS-1:0]      range_s1;

  assign range_source[0] = table_desc[RANGE_BITS-1:0];
  assign range_source[1] = range_r2;
  assign range_source[2] = range_r3;
  assign range_source[3] = range_r4;
  assign range_source[4] = range_r5;
  assign range_source[5] = range_r6;
  assign range_source[6] = context_word[36 +: RANGE_BITS];

  always_comb begin
    range_s1 = '0;
    for (int source = 0; source < 7; source++) begin
      range_s1 |= range_source[source] & {RANGE_BITS{range_select[source]}};
    end
  end

  // s1: positions
  logic [1:0] a_kind_s1;
  logic [3:0] a_param_s1;
  logic [1:0] b_kind_s1;
  logic       ipv4_len_s1;
  logic [7:0] a_start_s1;
  logic [8:0] a_end_s1;
  logic [8:0] b_base_s1;
  logic [8:0] b_start_s1;
  logic [8:0] b_end_s1;

  assign a_kind_s1 = range_s1[A_END_LSB +: 2];
  assign a_param_s1 = range_s1[A_PARAM_LSB +: 4];
  assign b_kind_s1 = range_s1[B_KIND_LSB +: 2];
  assign ipv4_len_s1 = range_s1[LEN_KIND_LSB +: 2] == LEN_IPV4;
  assign a_start_s1 = layer_offset(range_offset, range_s1[A_LAYER_LSB +: 2]);
  assign b_base_s1 = {1'b0, layer_offset(range_offset, range_s1[B_LAYER_LSB +: 2])};

  always_comb begin
    case (a_kind_s1)
      A_END_FIXED: a_end_s1 = {1'b0, a_start_s1} + {3'd0, a_param_s1, 2'd0};
      A_END_LAYER: a_end_s1 = {1'b0, layer_offset(range_offset, a_param_s1[1:0])};
      default: a_end_s1 = 9'd0;
    endcase
  end

  always_comb begin
    case (b_kind_s1)
      B_IPV4: begin
        b_start_s1 = b_base_s1 + 9'd12;
        b_end_s1 = b_base_s1 + 9'd20;
      end
      B_IPV6: begin
        b_start_s1 = b_base_s1 + 9'd8;
        b_end_s1 = b_base_s1 + 9'd40;
      end
      default: begin
        b_start_s1 = 9'd0;
        b_end_s1 = 9'd0;
      end
    endcase
  end

  // r2
  logic [8:0]          a_end_r2;
  logic                a_open_r2;
  logic [8:0]          b_start_r2;
  logic [8:0]          b_end_r2;
  logic [8:0]          len_hi_r2;
  logic [8:0]          len_lo_r2;
  logic [8:0]          csum_hi_r2;
  logic [8:0]          csum_lo_r2;
  logic [7:0]          proto_r2;
  logic [ACC_BITS-1:0] context_acc_r2;

  always_ff @(posedge clk_r2) begin
    range_r2 <= range_s1;
    a_start_r2 <= a_start_s1;
    a_end_r2 <= a_end_s1;
    a_open_r2 <= a_kind_s1 == A_END_PACKET;
    b_start_r2 <= b_start_s1;
    b_end_r2 <= b_end_s1;
    len_hi_r2 <= {1'b0, a_start_s1} + (ipv4_len_s1 ? 9'd2 : 9'd4);
    len_lo_r2 <= {1'b0, a_start_s1} + (ipv4_len_s1 ? 9'd3 : 9'd5);
    csum_hi_r2 <= {1'b0, a_start_s1} + 9'd6;
    csum_lo_r2 <= {1'b0, a_start_s1} + 9'd7;
    proto_r2 <= sop_r1 ? table_desc[PH_PROTO_LSB +: 8] : 8'd0;
    context_acc_r2 <= context_word[ACC_BITS-1:0];
  end

  assign len_kind_r2 = range_r2[LEN_KIND_LSB +: 2];

  // s2: field capture
  logic len_hi_take_s2;
  logic len_lo_take_s2;
  logic csum_hi_take_s2;
  logic csum_lo_take_s2;

  assign len_hi_take_s2 = index_r2 == {5'd0, len_hi_r2[8:6]} && byte_valid_r2[len_hi_r2[5:0]];
  assign len_lo_take_s2 = index_r2 == {5'd0, len_lo_r2[8:6]} && byte_valid_r2[len_lo_r2[5:0]];
  assign csum_hi_take_s2 = index_r2 == {5'd0, csum_hi_r2[8:6]} && byte_valid_r2[csum_hi_r2[5:0]];
  assign csum_lo_take_s2 = index_r2 == {5'd0, csum_lo_r2[8:6]} && byte_valid_r2[csum_lo_r2[5:0]];

  // s2: declared end
  // when the low byte of the field is taken in this beat, the declared end lies near_base + F bytes into it,
  // because that byte sits at A_start + 3 (IPv4) or A_start + 5 (UDP, IPv6) and E adds 40 for IPv6
  logic [8:0]        len_base_s2;
  logic signed [7:0] near_base_s2;
  logic [16:0]       context_declared_s2;
  logic [6:0]        context_cut_s2;

  assign len_base_s2 = {1'b0, a_start_r2} + (len_kind_r2 == LEN_IPV6 ? 9'd40 : 9'd0);

  always_comb begin
    case (len_kind_r2)
      LEN_IPV4: near_base_s2 = $signed({2'b0, len_lo_r2[5:0]}) - 8'sd3;
      LEN_IPV6: near_base_s2 = $signed({2'b0, len_lo_r2[5:0]}) + 8'sd35;
      default: near_base_s2 = $signed({2'b0, len_lo_r2[5:0]}) - 8'sd5;
    endcase
  end

  assign context_declared_s2 = {8'd0, len_base_s2} + {1'b0, context_acc_r2[31:16]};
  assign context_cut_s2 = context_acc_r2[32] && context_acc_r2[33] ? beat_limit(context_declared_s2, index_r2) : 7'd64;

  // s2: field state of an older beat of the channel
  // the range select gives the distance to the newest beat of the channel, which now sits in r4 to r6, in the
  // newest history entry or in the context word, and a beat just one ahead is still in s3, so r3 only notes it
  field_t             field_r4;
  field_t             field_r5;
  logic [6:0]         cut_r6;
  acc_t               state_r6;
  acc_t [HISTORY-1:0] history;
  logic [6:0]         history_cut;
  field_t [6:2]       field_source;
  field_t             field_far_s2;

  assign field_source[2] = field_r4;
  assign field_source[3] = field_r5;
  assign field_source[4] = {cut_r6, state_r6.len_lo_taken, state_r6.len_hi_taken, state_r6.len};
  assign field_source[5] = {history_cut, history[0].len_lo_taken, history[0].len_hi_taken, history[0].len};
  assign field_source[6] = {context_cut_s2, context_acc_r2[33:16]};

  always_comb begin
    field_far_s2 = '0;
    for (int source = 2; source < 7; source++) begin
      field_far_s2 |= field_source[source] & {$bits(field_t){range_select_r2[source]}};
    end
  end

  // r3
  logic [7:0]          proto_r3;
  logic [7:0]          len_hi_r3;
  logic [7:0]          len_lo_r3;
  logic                len_hi_take_r3;
  logic                len_lo_take_r3;
  logic                csum_hi_zero_r3;
  logic                csum_lo_zero_r3;
  logic [17:0]         context_acc_r3;
  logic                field_near_r3;
  field_t              field_far_r3;
  logic [7:0]          a_start_r3;
  logic [8:0]          a_end_r3;
  logic                a_open_r3;
  logic [8:0]          b_start_r3;
  logic [8:0]          b_end_r3;
  logic [8:0]          len_base_r3;
  logic signed [7:0]   near_base_r3;

  always_ff @(posedge clk_r3) begin
    range_r3 <= range_r2;
    a_start_r3 <= a_start_r2;
    a_end_r3 <= a_end_r2;
    a_open_r3 <= a_open_r2;
    b_start_r3 <= b_start_r2;
    b_end_r3 <= b_end_r2;
    len_base_r3 <= len_base_s2;
    near_base_r3 <= near_base_s2;
    proto_r3 <= proto_r2;
    len_hi_r3 <= data_r2[8*len_hi_r2[5:0] +: 8];
    len_lo_r3 <= data_r2[8*len_lo_r2[5:0] +: 8];
    len_hi_take_r3 <= len_hi_take_s2;
    len_lo_take_r3 <= len_lo_take_s2;
    csum_hi_zero_r3 <= csum_hi_take_s2 && byte_zero_r2[csum_hi_r2[5:0]];
    csum_lo_zero_r3 <= csum_lo_take_s2 && byte_zero_r2[csum_lo_r2[5:0]];
    context_acc_r3 <= {context_acc_r2[35:34], context_acc_r2[15:0]};
    field_near_r3 <= range_select_r2[1];
    field_far_r3 <= field_far_s2;
  end

  // s3: field state of the channel before this beat
  field_t field_before;

  assign field_before = field_near_r3 ? field_r4 : field_far_r3;

  // s3: field state after this beat
  logic [15:0] len_s3;
  logic        hi_taken_s3;
  logic        lo_taken_s3;
  logic        known_s3;
  logic [16:0] declared_s3;
  logic [6:0]  next_cut_s3;

  assign len_s3[15:8] = len_hi_take_r3 ? len_hi_r3 : field_before.len[15:8];
  assign len_s3[7:0] = len_lo_take_r3 ? len_lo_r3 : field_before.len[7:0];
  assign hi_taken_s3 = field_before.hi_taken || len_hi_take_r3;
  assign lo_taken_s3 = field_before.lo_taken || len_lo_take_r3;
  assign known_s3 = hi_taken_s3 && lo_taken_s3;
  assign declared_s3 = {8'd0, len_base_r3} + {1'b0, len_s3};
  assign next_cut_s3 = known_s3 ? beat_limit(declared_s3, next_index_r3) : 7'd64;

  // s3: cut of this beat by the lane's own field
  // a field completed here has its low byte in this beat, so a high byte above 0 puts the end past the beat
  logic              known_before;
  logic signed [9:0] near_end;
  logic [6:0]        near_cut;

  assign known_before = field_before.hi_taken && field_before.lo_taken;
  assign near_end = 10'(near_base_r3) + $signed({2'b0, len_lo_r3});

  always_comb begin
    if (near_end < 0) begin
      near_cut = 7'd0;
    end else if (near_end >= 10'sd64) begin
      near_cut = 7'd64;
    end else begin
      near_cut = {1'b0, near_end[5:0]};
    end
  end

  always_comb begin
    if (known_before) begin
      cut_s3 = field_before.cut;
    end else if (known_s3 && len_s3[15:8] == 8'd0) begin
      cut_s3 = near_cut;
    end else begin
      cut_s3 = 7'd64;
    end
  end

  // s3: byte limits of the ranges
  logic [6:0] a_from_s3;
  logic [6:0] a_to_s3;
  logic [6:0] b_from_s3;
  logic [6:0] b_to_s3;

  assign a_from_s3 = beat_limit(17'(a_start_r3), index_r3);
  assign b_from_s3 = beat_limit(17'(b_start_r3), index_r3);
  assign b_to_s3 = beat_limit(17'(b_end_r3), index_r3);

  // range A open to the packet end stops at the trim lane's cut
  always_comb begin
    if (!a_open_r3) begin
      a_to_s3 = beat_limit(17'(a_end_r3), index_r3);
    end else if (range_r3[LEN_KIND_LSB +: 2] != LEN_NONE) begin
      a_to_s3 = cut_s3;
    end else begin
      a_to_s3 = enclosing_cut;
    end
  end

  // r4
  limit_t      a_from_r4;
  limit_t      a_to_r4;
  limit_t      b_from_r4;
  limit_t      b_to_r4;
  limit_t      valid_to_r4;
  logic [7:0]  proto_r4;
  logic        csum_hi_zero_r4;
  logic        csum_lo_zero_r4;
  logic [17:0] context_acc_r4;
  logic [7:0]  a_start_r4;
  logic [8:0]  a_end_r4;
  logic        a_open_r4;

  always_ff @(posedge clk_r4) begin
    range_r4 <= range_r3;
    a_start_r4 <= a_start_r3;
    a_end_r4 <= a_end_r3;
    a_open_r4 <= a_open_r3;
    a_from_r4 <= decode(a_from_s3);
    a_to_r4 <= decode(a_to_s3);
    b_from_r4 <= decode(b_from_s3);
    b_to_r4 <= decode(b_to_s3);
    valid_to_r4 <= decode(bytes_s3);
    proto_r4 <= proto_r3;
    field_r4 <= {next_cut_s3, lo_taken_s3, hi_taken_s3, len_s3};
    declared_r4 <= declared_s3;
    csum_hi_zero_r4 <= csum_hi_zero_r3;
    csum_lo_zero_r4 <= csum_lo_zero_r3;
    context_acc_r4 <= context_acc_r3;
  end

  assign declared_known_r4 = field_r4.hi_taken && field_r4.lo_taken;

  // s4: masked words into the head of the tree
  logic [BEAT_BYTES-1:0]       mask_s4;
  logic [TREE_TERMS-1:0][15:0] tree_terms;
  logic [HEAD_TERMS-1:0][15:0] head_terms;

  assign mask_s4 = (below(a_to_r4) & ~below(a_from_r4) | below(b_to_r4) & ~below(b_from_r4)) & below(valid_to_r4);

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign tree_terms[word][15:8] = data_r4[16*word +: 8] & {8{mask_s4[2*word]}};
    assign tree_terms[word][7:0] = data_r4[16*word+8 +: 8] & {8{mask_s4[2*word+1]}};
  end

  assign tree_terms[WORDS] = a_start_r4[0] ? {proto_r4, 8'd0} : {8'd0, proto_r4};

  pcv_csa_reduce #(
    .TERMS_IN  (TREE_TERMS),
    .TERMS_OUT (HEAD_TERMS)
  ) u_head (
    .terms   (tree_terms),
    .reduced (head_terms)
  );

  // s4: length checks
  logic over_s4;

  assign over_s4 = declared_r4 > 17'(count_r4) || (enclosing_known && declared_r4 > enclosing_declared);

  // s4: pseudo-header length
  logic [15:0] open_end_s4;
  logic [15:0] pseudo_len_s4;

  always_comb begin
    open_end_s4 = 16'(count_r4);
    if (range_r4[LEN_KIND_LSB +: 2] != LEN_NONE) begin
      if (declared_known_r4) begin
        open_end_s4 = declared_r4[15:0];
      end
    end else if (enclosing_known) begin
      open_end_s4 = enclosing_declared[15:0];
    end
  end

  always_comb begin
    if (!range_r4[PH_LEN_BIT]) begin
      pseudo_len_s4 = 16'd0;
    end else if (a_open_r4) begin
      pseudo_len_s4 = open_end_s4 - {8'd0, a_start_r4};
    end else begin
      pseudo_len_s4 = {7'd0, a_end_r4} - {8'd0, a_start_r4};
    end
    if (a_start_r4[0]) begin
      pseudo_len_s4 = {pseudo_len_s4[7:0], pseudo_len_s4[15:8]};
    end
  end

  // s4: sum and zero flags of an older beat of the channel
  // a beat just one ahead is still in s5, so only that choice is carried to r5
  logic [HISTORY+1:0][17:0] acc_source;
  logic [17:0]              acc_far_s4;

  assign acc_source[0] = {state_r6.csum_lo_zero, state_r6.csum_hi_zero, state_r6.sum};

  for (genvar entry = 0; entry < HISTORY; entry++) begin : g_source
    assign acc_source[entry+1] = {history[entry].csum_lo_zero, history[entry].csum_hi_zero, history[entry].sum};
  end

  assign acc_source[HISTORY+1] = context_acc_r4;

  always_comb begin
    acc_far_s4 = '0;
    for (int source = 0; source < HISTORY + 2; source++) begin
      acc_far_s4 |= acc_source[source] & {18{acc_select_r4[source]}};
    end
  end

  // r5
  logic [HEAD_TERMS-1:0][15:0] head_terms_r5;
  logic                        csum_hi_zero_r5;
  logic                        csum_lo_zero_r5;
  logic                        acc_near_r5;
  logic [17:0]                 acc_far_r5;
  logic                        over_r5;
  logic [15:0]                 inverse_len_r5;

  always_ff @(posedge clk_r5) begin
    range_r5 <= range_r4;
    head_terms_r5 <= head_terms;
    field_r5 <= field_r4;
    csum_hi_zero_r5 <= csum_hi_zero_r4;
    csum_lo_zero_r5 <= csum_lo_zero_r4;
    acc_near_r5 <= acc_near_r4;
    acc_far_r5 <= acc_far_s4;
    over_r5 <= over_s4;
    inverse_len_r5 <= ~pseudo_len_s4;
  end

  // s5: previous state of the channel
  logic [17:0] previous;

  assign previous = acc_near_r5 ? {state_r6.csum_lo_zero, state_r6.csum_hi_zero, state_r6.sum} : acc_far_r5;

  // s5: tail of the tree, with the previous sum in its last level
  logic [1:0][15:0] tail_terms;
  logic [2:0][15:0] last_terms;
  logic [1:0][15:0] sum_terms;

  pcv_csa_reduce #(
    .TERMS_IN  (HEAD_TERMS),
    .TERMS_OUT (2)
  ) u_tail (
    .terms   (head_terms_r5),
    .reduced (tail_terms)
  );

  assign last_terms = {previous[15:0], tail_terms};

  pcv_csa_reduce #(
    .TERMS_IN  (3),
    .TERMS_OUT (2)
  ) u_last (
    .terms   (last_terms),
    .reduced (sum_terms)
  );

  // s5: accumulate
  acc_t acc_s5;

  always_comb begin
    acc_s5.sum = ones_add(sum_terms[0], sum_terms[1]);
    acc_s5.len = field_r5.len;
    acc_s5.len_hi_taken = field_r5.hi_taken;
    acc_s5.len_lo_taken = field_r5.lo_taken;
    acc_s5.csum_hi_zero = previous[16] || csum_hi_zero_r5;
    acc_s5.csum_lo_zero = previous[17] || csum_lo_zero_r5;
  end

  // r6
  logic [15:0] inverse_len_r6;
  logic        over_r6;

  always_ff @(posedge clk_r6) begin
    range_r6 <= range_r5;
    state_r6 <= acc_s5;
    cut_r6 <= field_r5.cut;
    inverse_len_r6 <= inverse_len_r5;
    over_r6 <= over_r5;
  end

  assign acc_r6 = state_r6;

  // history of context writes
  always_ff @(posedge clk_r7) begin
    history[0] <= state_r6;
    history_cut <= cut_r6;
    for (int entry = 1; entry < HISTORY; entry++) begin
      history[entry] <= history[entry-1];
    end
  end

  // s6: verdict
  // the sum plus L folds to 0xffff exactly when the sum equals ~L, or when both the sum and L are 0xffff
  logic csum_good;
  logic csum_absent;

  assign csum_good = state_r6.sum == inverse_len_r6 || (state_r6.sum == 16'hffff && inverse_len_r6 == 16'd0);
  assign csum_absent = range_r6[ZERO_NONE_BIT] && state_r6.csum_hi_zero && state_r6.csum_lo_zero;
  assign csum_err = range_r6[A_END_LSB +: 2] != A_END_NONE && !csum_good && !csum_absent;

  assign len_err = range_r6[LEN_KIND_LSB +: 2] != LEN_NONE
                   && (!state_r6.len_hi_taken || !state_r6.len_lo_taken || oversize_r6 || over_r6);

  assign drop = range_r6[DROP_BIT] && (csum_err || len_err);

endmodule
