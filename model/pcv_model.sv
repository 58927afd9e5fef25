package pcv_model_pkg;

  import pcv_pkg::*;

  typedef struct packed {
    logic valid, sop, eop;
    logic [6:0] bytes;
    logic [5:0] chan;
    logic [511:0] data;
    logic [7:0] state;
    logic [31:0] offset;
    logic [LANES-1:0] csum_err, len_err;
    logic drop;
  } beat_t;

  typedef struct packed {
    logic [7:0] ph_proto;
    logic       ph_len;
    logic       drop;
    logic       zero_none;
    logic [1:0] len_kind;
    logic [1:0] b_layer;
    logic [1:0] b_kind;
    logic [3:0] a_param;
    logic [1:0] a_end;
    logic [1:0] a_layer;
  } desc_t;

  typedef logic [7:0] bytes_t[$];

  // range A with a_end = 3 stays open until a declared end is known, or the byte count closes it at EOP
  localparam int OPEN_END = 1 << 30;

  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP = 8'd6;
  localparam logic [7:0] PROTO_UDP = 8'd17;

  // parser states of the standard rows
  localparam logic [7:0] STATE_IPV4_ICMP = 8'h01;
  localparam logic [7:0] STATE_IPV4_TCP = 8'h06;
  localparam logic [7:0] STATE_IPV4_UDP = 8'h11;
  localparam logic [7:0] STATE_IPV4_FIXED = 8'h15;
  localparam logic [7:0] STATE_IPV6_TCP = 8'h66;
  localparam logic [7:0] STATE_IPV6_UDP = 8'h71;
  localparam logic [7:0] STATE_VXLAN_TCP = 8'ha6;
  localparam logic [7:0] STATE_VXLAN_UDP = 8'hb1;

  // lane positions
  typedef struct {
    int a_start;
    int a_stop;
    int b_start;
    int b_stop;
    int length_field;
    int checksum_field;
  } span_t;

  function automatic desc_t lane_desc(logic [127:0] row, int lane);
    return row[lane*DESC_WIDTH +: DESC_USED];
  endfunction

  function automatic int layer_offset(logic [31:0] offset, logic [1:0] layer);
    return int'(offset[8*layer +: 8]);
  endfunction

  function automatic span_t lane_span(desc_t desc, logic [31:0] offset);
    span_t span;
    span.a_start = layer_offset(offset, desc.a_layer);
    case (desc.a_end)
      A_END_NONE: span.a_stop = span.a_start;
      A_END_FIXED: span.a_stop = span.a_start + 4 * int'(desc.a_param);
      A_END_LAYER: span.a_stop = layer_offset(offset, desc.a_param[1:0]);
      default: span.a_stop = OPEN_END;
    endcase
    case (desc.b_kind)
      B_IPV4: begin
        span.b_start = layer_offset(offset, desc.b_layer) + 12;
        span.b_stop = span.b_start + 8;
      end
      B_IPV6: begin
        span.b_start = layer_offset(offset, desc.b_layer) + 8;
        span.b_stop = span.b_start + 32;
      end
      default: begin
        span.b_start = 0;
        span.b_stop = 0;
      end
    endcase
    case (desc.len_kind)
      LEN_NONE: span.length_field = -1;
      LEN_IPV4: span.length_field = span.a_start + 2;
      default: span.length_field = span.a_start + 4;
    endcase
    span.checksum_field = span.a_start + 6;
    return span;
  endfunction

  function automatic bit in_span(span_t span, int position);
    return (position >= span.a_start && position < span.a_stop) ||
           (position >= span.b_start && position < span.b_stop);
  endfunction

  // declared ends
  function automatic int declared_end(desc_t desc, logic [31:0] offset, logic [15:0] length);
    return layer_offset(offset, desc.a_layer) + int'(length) + (desc.len_kind == LEN_IPV6 ? 40 : 0);
  endfunction

  function automatic int enclosing_lane(logic [127:0] row, logic [31:0] offset, int lane);
    desc_t desc;
    desc_t outer;
    desc = lane_desc(row, lane);
    for (int k = lane - 1; k >= 0; k--) begin
      outer = lane_desc(row, k);
      if (outer.len_kind != LEN_NONE && layer_offset(offset, outer.a_layer) < layer_offset(offset, desc.a_layer))
        return k;
    end
    return -1;
  endfunction

  function automatic int trim_lane(logic [127:0] row, logic [31:0] offset, int lane);
    desc_t desc;
    desc = lane_desc(row, lane);
    if (desc.len_kind != LEN_NONE)
      return lane;
    return enclosing_lane(row, offset, lane);
  endfunction

  // ones' complement arithmetic
  function automatic logic [15:0] fold(longint total);
    if (total == 0)
      return 16'h0000;
    return 16'((total - 1) % 65535 + 1);
  endfunction

  function automatic logic [15:0] swap16(logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data, int first, int count);
    logic [15:0] sum;
    logic [7:0] low;
    sum = 16'h0000;
    for (int i = 0; i < count; i += 2) begin
      low = (i + 1 < count) ? data[first+i+1] : 8'h00;
      sum = ones_add(sum, {data[first+i], low});
    end
    return sum;
  endfunction

  function automatic longint term(int position, logic [7:0] value);
    return position[0] ? longint'(value) : longint'(value) << 8;
  endfunction

  // P and L of one lane, swapped for an odd A_start
  function automatic longint pseudo_terms(desc_t desc, span_t span, int open_stop);
    int stop;
    logic [15:0] proto;
    logic [15:0] length;
    stop = (desc.a_end == A_END_PACKET) ? open_stop : span.a_stop;
    proto = {8'h00, desc.ph_proto};
    length = desc.ph_len ? 16'(stop - span.a_start) : 16'h0000;
    if (span.a_start % 2 == 1) begin
      proto = swap16(proto);
      length = swap16(length);
    end
    return longint'(proto) + longint'(length);
  endfunction

  // whole-packet view, for packets below 255 beats
  function automatic int packet_end(desc_t desc, logic [31:0] offset, bytes_t packet);
    span_t span;
    span = lane_span(desc, offset);
    if (desc.len_kind == LEN_NONE || span.length_field + 1 >= packet.size())
      return -1;
    return declared_end(desc, offset, {packet[span.length_field], packet[span.length_field+1]});
  endfunction

  function automatic int packet_stop(logic [127:0] row, int lane, logic [31:0] offset, bytes_t packet);
    int trim;
    int stop;
    trim = trim_lane(row, offset, lane);
    stop = trim < 0 ? -1 : packet_end(lane_desc(row, trim), offset, packet);
    return stop < 0 ? packet.size() : stop;
  endfunction

  // a declared end cuts range A from the beat that holds the second byte of its length field
  function automatic span_t beat_span(logic [127:0] row, int lane, logic [31:0] offset, bytes_t packet, int index);
    desc_t desc;
    span_t span;
    span_t trim_span;
    int trim;
    int stop;
    desc = lane_desc(row, lane);
    span = lane_span(desc, offset);
    trim = trim_lane(row, offset, lane);
    if (desc.a_end != A_END_PACKET || trim < 0)
      return span;
    trim_span = lane_span(lane_desc(row, trim), offset);
    stop = packet_end(lane_desc(row, trim), offset, packet);
    if (stop >= 0 && (trim_span.length_field + 1) / 64 <= index)
      span.a_stop = stop;
    return span;
  endfunction

  function automatic logic [15:0] row_lane_total(logic [127:0] row, int lane, logic [31:0] offset, bytes_t packet);
    desc_t desc;
    span_t span;
    longint total;
    desc = lane_desc(row, lane);
    total = 0;
    for (int index = 0; 64 * index < packet.size(); index++) begin
      span = beat_span(row, lane, offset, packet, index);
      for (int position = 64 * index; position < 64 * index + 64 && position < packet.size(); position++)
        if (in_span(span, position))
          total += term(position, packet[position]);
    end
    return fold(total + pseudo_terms(desc, lane_span(desc, offset), packet_stop(row, lane, offset, packet)));
  endfunction

  // T of one lane alone over a whole packet, positions counted from byte 0
  function automatic logic [15:0] lane_total(desc_t desc, logic [31:0] offset, bytes_t packet);
    logic [127:0] row;
    row = '0;
    row[DESC_USED-1:0] = desc;
    return row_lane_total(row, 0, offset, packet);
  endfunction

  function automatic beat_t packet_verdict(logic [127:0] row, logic [31:0] offset, bytes_t packet);
    beat_t out;
    desc_t desc;
    span_t span;
    int ends[LANES];
    int outer;
    bit zero_field;
    out = '0;
    out.valid = 1'b1;
    out.eop = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      ends[lane] = packet_end(lane_desc(row, lane), offset, packet);
    for (int lane = 0; lane < LANES; lane++) begin
      desc = lane_desc(row, lane);
      span = lane_span(desc, offset);
      zero_field = desc.zero_none && span.checksum_field + 1 < packet.size() &&
                   packet[span.checksum_field] == 8'h00 && packet[span.checksum_field+1] == 8'h00;
      out.csum_err[lane] = desc.a_end != A_END_NONE && row_lane_total(row, lane, offset, packet) != 16'hffff &&
                           !zero_field;
      outer = enclosing_lane(row, offset, lane);
      out.len_err[lane] = desc.len_kind != LEN_NONE &&
                          (ends[lane] < 0 || (packet.size() - 1) / 64 >= 255 || ends[lane] > packet.size() ||
                           outer >= 0 && ends[outer] >= 0 && ends[lane] > ends[outer]);
      if (desc.drop && (out.csum_err[lane] || out.len_err[lane]))
        out.drop = 1'b1;
    end
    return out;
  endfunction

  class pcv_model;

    logic [127:0] rows[256];

    // channel context
    bit          open_chan[CHANNELS];
    int          beat_index[CHANNELS];
    logic [127:0] chan_row[CHANNELS];
    logic [31:0] chan_offset[CHANNELS];
    longint      total[CHANNELS][LANES];
    logic [7:0]  field[CHANNELS][LANES][4];
    bit          seen[CHANNELS][LANES][4];

    function new();
      foreach (rows[r])
        rows[r] = '0;
      reset();
    endfunction

    function void reset();
      foreach (open_chan[c])
        open_chan[c] = 1'b0;
    endfunction

    function void write_row(input logic [7:0] row, input logic [127:0] data);
      rows[row] = data;
    endfunction

    function logic [127:0] read_row(input logic [7:0] row);
      return rows[row];
    endfunction

    function bit is_open(input int chan);
      return open_chan[chan];
    endfunction

    // declared end from the captured length field, -1 until both bytes are in
    function int lane_end(input int chan, input int lane);
      desc_t desc;
      desc = lane_desc(chan_row[chan], lane);
      if (desc.len_kind == LEN_NONE || !seen[chan][lane][0] || !seen[chan][lane][1])
        return -1;
      return declared_end(desc, chan_offset[chan], {field[chan][lane][0], field[chan][lane][1]});
    endfunction

    function int trim_end(input int chan, input int lane);
      int trim;
      trim = trim_lane(chan_row[chan], chan_offset[chan], lane);
      return trim < 0 ? -1 : lane_end(chan, trim);
    endfunction

    function beat_t step(input beat_t in);
      beat_t out;
      int chan;
      int count;
      int index;
      int position;
      int byte_count;
      int stop;
      int outer;
      bit oversize;
      desc_t desc;
      span_t span;

      out = in;
      out.csum_err = '0;
      out.len_err = '0;
      out.drop = 1'b0;
      if (!in.valid)
        return out;

      chan = int'(in.chan);
      count = (in.eop && in.bytes != 0 && in.bytes <= 64) ? int'(in.bytes) : 64;

      // open, continue or orphan
      if (in.sop) begin
        open_chan[chan] = 1'b1;
        beat_index[chan] = 0;
        chan_row[chan] = rows[in.state];
        chan_offset[chan] = in.offset;
        for (int lane = 0; lane < LANES; lane++) begin
          total[chan][lane] = 0;
          for (int f = 0; f < 4; f++) begin
            field[chan][lane][f] = 8'h00;
            seen[chan][lane][f] = 1'b0;
          end
        end
      end else if (!open_chan[chan]) begin
        out.drop = in.eop;
        return out;
      end else if (beat_index[chan] < 255) begin
        beat_index[chan]++;
      end
      index = beat_index[chan];

      // field bytes of every lane before any sum, because a length field cuts the beat that holds it
      for (int lane = 0; lane < LANES; lane++) begin
        desc = lane_desc(chan_row[chan], lane);
        span = lane_span(desc, chan_offset[chan]);
        for (int k = 0; k < count; k++) begin
          position = 64 * index + k;
          if (span.length_field >= 0 && position >= span.length_field && position < span.length_field + 2) begin
            field[chan][lane][position-span.length_field] = in.data[8*k +: 8];
            seen[chan][lane][position-span.length_field] = 1'b1;
          end
          if (position >= span.checksum_field && position < span.checksum_field + 2) begin
            field[chan][lane][2+position-span.checksum_field] = in.data[8*k +: 8];
            seen[chan][lane][2+position-span.checksum_field] = 1'b1;
          end
        end
      end

      // masked words
      for (int lane = 0; lane < LANES; lane++) begin
        desc = lane_desc(chan_row[chan], lane);
        span = lane_span(desc, chan_offset[chan]);
        stop = trim_end(chan, lane);
        if (desc.a_end == A_END_PACKET && stop >= 0)
          span.a_stop = stop;
        for (int k = 0; k < count; k++) begin
          position = 64 * index + k;
          if (in_span(span, position))
            total[chan][lane] += term(position, in.data[8*k +: 8]);
        end
      end

      if (!in.eop)
        return out;

      // verdict
      byte_count = 64 * index + count;
      oversize = (index == 255);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] sum;
        bit zero_field;
        int own;
        desc = lane_desc(chan_row[chan], lane);
        span = lane_span(desc, chan_offset[chan]);
        stop = trim_end(chan, lane);
        sum = fold(total[chan][lane] + pseudo_terms(desc, span, stop >= 0 ? stop : byte_count));
        zero_field = desc.zero_none && seen[chan][lane][2] && seen[chan][lane][3] &&
                     field[chan][lane][2] == 8'h00 && field[chan][lane][3] == 8'h00;
        out.csum_err[lane] = desc.a_end != A_END_NONE && sum != 16'hffff && !zero_field;
        own = lane_end(chan, lane);
        outer = enclosing_lane(chan_row[chan], chan_offset[chan], lane);
        out.len_err[lane] = desc.len_kind != LEN_NONE &&
                            (own < 0 || oversize || own > byte_count ||
                             outer >= 0 && lane_end(chan, outer) >= 0 && own > lane_end(chan, outer));
        if (desc.drop && (out.csum_err[lane] || out.len_err[lane]))
          out.drop = 1'b1;
      end
      open_chan[chan] = 1'b0;
      return out;
    endfunction

  endclass

  // descriptors and rows
  function automatic desc_t make_desc(int a_layer, int a_end, int a_param, int b_kind, int b_layer,
                                      int len_kind, bit zero_none, bit drop, bit ph_len, int ph_proto);
    desc_t desc;
    desc.a_layer = 2'(a_layer);
    desc.a_end = 2'(a_end);
    desc.a_param = 4'(a_param);
    desc.b_kind = 2'(b_kind);
    desc.b_layer = 2'(b_layer);
    desc.len_kind = 2'(len_kind);
    desc.zero_none = zero_none;
    desc.drop = drop;
    desc.ph_len = ph_len;
    desc.ph_proto = 8'(ph_proto);
    return desc;
  endfunction

  function automatic logic [127:0] make_row(desc_t lane0, desc_t lane1, desc_t lane2, desc_t lane3);
    logic [127:0] row;
    desc_t lanes[4];
    lanes = '{lane0, lane1, lane2, lane3};
    row = '0;
    for (int lane = 0; lane < LANES; lane++)
      row[lane*DESC_WIDTH +: DESC_USED] = lanes[lane];
    return row;
  endfunction

  function automatic desc_t ipv4_lane(int layer);
    return make_desc(layer, A_END_LAYER, layer + 1, B_NONE, 0, LEN_IPV4, 0, 1, 0, 0);
  endfunction

  function automatic desc_t ipv4_fixed_lane();
    return make_desc(0, A_END_FIXED, 5, B_NONE, 0, LEN_IPV4, 0, 1, 0, 0);
  endfunction

  function automatic desc_t ipv6_lane();
    return make_desc(0, A_END_NONE, 0, B_NONE, 0, LEN_IPV6, 0, 1, 0, 0);
  endfunction

  function automatic desc_t udp_lane(int layer, int address_layer, bit ipv6, bit zero_none, bit drop);
    return make_desc(layer, A_END_PACKET, 0, ipv6 ? B_IPV6 : B_IPV4, address_layer, LEN_UDP,
                     zero_none, drop, 1, PROTO_UDP);
  endfunction

  function automatic desc_t tcp_lane(int layer, int address_layer, bit ipv6, bit drop);
    return make_desc(layer, A_END_PACKET, 0, ipv6 ? B_IPV6 : B_IPV4, address_layer, LEN_NONE,
                     0, drop, 1, PROTO_TCP);
  endfunction

  function automatic desc_t icmp_lane();
    return make_desc(1, A_END_PACKET, 0, B_NONE, 0, LEN_NONE, 0, 1, 0, 0);
  endfunction

  function automatic logic [127:0] standard_row(logic [7:0] state);
    desc_t none;
    none = '0;
    case (state)
      STATE_IPV4_ICMP: return make_row(ipv4_lane(0), icmp_lane(), none, none);
      STATE_IPV4_TCP: return make_row(ipv4_lane(0), tcp_lane(1, 0, 0, 1), none, none);
      STATE_IPV4_UDP: return make_row(ipv4_lane(0), udp_lane(1, 0, 0, 1, 1), none, none);
      STATE_IPV4_FIXED: return make_row(ipv4_fixed_lane(), udp_lane(1, 0, 0, 1, 0), none, none);
      STATE_IPV6_TCP: return make_row(ipv6_lane(), tcp_lane(1, 0, 1, 1), none, none);
      STATE_IPV6_UDP: return make_row(ipv6_lane(), udp_lane(1, 0, 1, 0, 1), none, none);
      STATE_VXLAN_TCP: return make_row(ipv4_lane(0), udp_lane(1, 0, 0, 1, 1), ipv4_lane(2), tcp_lane(3, 2, 0, 0));
      STATE_VXLAN_UDP: return make_row(ipv4_lane(0), udp_lane(1, 0, 0, 1, 1), ipv4_lane(2), udp_lane(3, 2, 0, 1, 0));
      default: return '0;
    endcase
  endfunction

  function automatic bit is_standard_state(logic [7:0] state);
    return state inside {STATE_IPV4_ICMP, STATE_IPV4_TCP, STATE_IPV4_UDP, STATE_IPV4_FIXED,
                         STATE_IPV6_TCP, STATE_IPV6_UDP, STATE_VXLAN_TCP, STATE_VXLAN_UDP};
  endfunction

  // packet bytes
  function automatic bytes_t random_bytes(int count);
    bytes_t data;
    for (int i = 0; i < count; i++)
      data.push_back(8'($urandom));
    return data;
  endfunction

  function automatic bytes_t zero_bytes(int count);
    bytes_t data;
    for (int i = 0; i < count; i++)
      data.push_back(8'h00);
    return data;
  endfunction

  function automatic void put16(ref bytes_t data, input int position, input logic [15:0] value);
    data[position] = value[15:8];
    data[position+1] = value[7:0];
  endfunction

  function automatic bytes_t ipv4_header(int header_bytes, int total_length, logic [7:0] proto,
                                         bytes_t addresses);
    bytes_t header;
    header = {8'h40 | 8'(header_bytes / 4), 8'h00, 8'(total_length >> 8), 8'(total_length),
              8'($urandom), 8'($urandom), 8'h40, 8'h00, 8'd64, proto, 8'h00, 8'h00};
    header = {header, addresses, random_bytes(header_bytes - 20)};
    put16(header, 10, ~ones_sum(header, 0, header_bytes));
    return header;
  endfunction

  function automatic bytes_t ipv6_header(int payload_length, logic [7:0] next, bytes_t addresses);
    bytes_t header;
    header = {8'h60, 8'h00, 8'h00, 8'h00, 8'(payload_length >> 8), 8'(payload_length), next, 8'd64};
    return {header, addresses};
  endfunction

  // transport segment with its checksum over the actual segment length
  function automatic bytes_t segment(logic [7:0] proto, bytes_t body, bytes_t addresses,
                                     int length_delta, bit bad, bit zero, bit tunnel);
    bytes_t data;
    int checksum_field;
    logic [15:0] sum;
    logic [15:0] port;
    case (proto)
      PROTO_UDP: begin
        port = tunnel ? 16'd4789 : 16'($urandom);
        data = {8'($urandom), 8'($urandom), port[15:8], port[7:0],
               8'((body.size() + 8 + length_delta) >> 8), 8'(body.size() + 8 + length_delta), 8'h00, 8'h00};
        checksum_field = 6;
      end
      PROTO_TCP: begin
        data = {random_bytes(12), 8'h50, 8'h18, 8'($urandom), 8'($urandom), 8'h00, 8'h00, 8'h00, 8'h00};
        checksum_field = 16;
      end
      default: begin
        data = {8'h08, 8'h00, 8'h00, 8'h00, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
        checksum_field = 2;
      end
    endcase
    data = {data, body};
    sum = ones_sum(data, 0, data.size());
    if (proto != PROTO_ICMP) begin
      sum = ones_add(sum, ones_sum(addresses, 0, addresses.size()));
      sum = ones_add(sum, {8'h00, proto});
      sum = ones_add(sum, 16'(data.size()));
    end
    sum = ~sum;
    if (proto == PROTO_UDP && sum == 16'h0000)
      sum = 16'hffff;
    put16(data, checksum_field, sum);
    if (bad)
      data[checksum_field] ^= 8'h5a;
    if (zero)
      put16(data, checksum_field, 16'h0000);
    return data;
  endfunction

  class pcv_packet;
    bytes_t data;
    logic [31:0] offset;
    logic [7:0] state;
    logic [LANES-1:0] csum_expected;
    logic [LANES-1:0] len_expected;
    logic [LANES-1:0] known;
  endclass

  // a frame of the standard parser states, with optional faults
  class pcv_recipe;
    int link = 14;
    bit outer_ipv6 = 0;
    int outer_header = 20;
    logic [7:0] outer_proto = PROTO_UDP;
    bit fixed_header = 0;
    bit tunnel = 0;
    int inner_header = 20;
    logic [7:0] inner_proto = PROTO_UDP;
    int payload = 32;
    bit bad_outer_l3 = 0;
    bit bad_outer_option = 0;
    bit bad_outer_l4 = 0;
    bit zero_outer_l4 = 0;
    bit bad_inner_l3 = 0;
    bit bad_inner_option = 0;
    bit bad_inner_l4 = 0;
    bit zero_inner_l4 = 0;
    int outer_length_delta = 0;
    int outer_l4_length_delta = 0;
    int inner_length_delta = 0;
    int inner_l4_length_delta = 0;
    int pad = 0;
    int inner_pad = 0;
    bit random_pad = 0;

    function logic [7:0] state();
      if (tunnel)
        return inner_proto == PROTO_TCP ? STATE_VXLAN_TCP : STATE_VXLAN_UDP;
      if (outer_ipv6)
        return outer_proto == PROTO_TCP ? STATE_IPV6_TCP : STATE_IPV6_UDP;
      if (fixed_header)
        return STATE_IPV4_FIXED;
      case (outer_proto)
        PROTO_TCP: return STATE_IPV4_TCP;
        PROTO_ICMP: return STATE_IPV4_ICMP;
        default: return STATE_IPV4_UDP;
      endcase
    endfunction

    function int header_bytes();
      int bytes;
      bytes = link + (outer_ipv6 ? 40 : outer_header) + (outer_proto == PROTO_TCP ? 20 : 8);
      if (tunnel)
        bytes += 8 + 14 + inner_header + (inner_proto == PROTO_TCP ? 20 : 8);
      return bytes;
    endfunction

    function bytes_t padding(int count);
      return random_pad ? random_bytes(count) : zero_bytes(count);
    endfunction

    function pcv_packet build();
      pcv_packet packet;
      bytes_t body;
      bytes_t addresses;
      bytes_t l3;
      bytes_t l4;
      int offsets[4];
      packet = new();
      body = random_bytes(payload);
      offsets[2] = $urandom_range(255);
      offsets[3] = $urandom_range(255);

      // inner layers
      if (tunnel) begin
        addresses = random_bytes(8);
        l4 = segment(inner_proto, body, addresses, inner_l4_length_delta, bad_inner_l4, zero_inner_l4, 0);
        l3 = ipv4_header(inner_header, inner_header + l4.size() + inner_length_delta, inner_proto, addresses);
        if (bad_inner_l3)
          l3[10] ^= 8'h5a;
        if (bad_inner_option && inner_header > 20)
          l3[20] ^= 8'h21;
        body = {8'h08, 8'h00, 8'h00, 8'h00, random_bytes(3), 8'h00, random_bytes(12), 8'h08, 8'h00, l3, l4,
                padding(inner_pad)};
      end

      // outer layers
      addresses = random_bytes(outer_ipv6 ? 32 : 8);
      l4 = segment(outer_proto, body, addresses, outer_l4_length_delta, bad_outer_l4, zero_outer_l4, tunnel);
      if (outer_ipv6) begin
        l3 = ipv6_header(l4.size() + outer_length_delta, outer_proto, addresses);
      end else begin
        l3 = ipv4_header(outer_header, outer_header + l4.size() + outer_length_delta, outer_proto, addresses);
        if (bad_outer_l3)
          l3[10] ^= 8'h5a;
        if (bad_outer_option && outer_header > 20)
          l3[20] ^= 8'h21;
      end
      packet.data = {random_bytes(link), l3, l4, padding(pad)};
      offsets[0] = link;
      offsets[1] = link + l3.size();
      if (tunnel) begin
        offsets[2] = offsets[1] + 30;
        offsets[3] = offsets[2] + inner_header;
      end
      foreach (offsets[i])
        packet.offset[8*i +: 8] = 8'(offsets[i]);
      packet.state = state();
      expect_flags(packet);
      return packet;
    endfunction

    // a transport checksum as a receiver checks it, over the segment up to its declared end
    function bit transport_fails(pcv_packet packet, int layer, logic [7:0] proto, int stop, int addresses,
                                 int address_bytes, bit zero_none);
      int start;
      int last;
      logic [15:0] sum;
      start = int'(packet.offset[8*layer +: 8]);
      if (zero_none && packet.data[start+6] == 8'h00 && packet.data[start+7] == 8'h00)
        return 0;
      last = stop < packet.data.size() ? stop : packet.data.size();
      sum = ones_sum(packet.data, start, last - start);
      if (proto != PROTO_ICMP) begin
        sum = ones_add(sum, ones_sum(packet.data, addresses, address_bytes));
        sum = ones_add(sum, {8'h00, proto});
        sum = ones_add(sum, 16'(stop - start));
      end
      return sum != 16'hffff;
    endfunction

    // lane 0 outer L3, 1 outer L4, 2 inner L3, 3 inner L4
    function void expect_flags(pcv_packet packet);
      bit csum[4];
      bit len[4];
      bit known[4];
      int outer_l3;
      int inner_l3;
      int outer_stop;
      int inner_stop;
      int stop;
      foreach (known[i]) begin
        known[i] = 1;
        csum[i] = 0;
        len[i] = 0;
      end
      outer_l3 = int'(packet.offset[7:0]);
      inner_l3 = int'(packet.offset[23:16]);
      outer_stop = packet.data.size() - pad;
      inner_stop = outer_stop - inner_pad;

      csum[0] = !outer_ipv6 && (bad_outer_l3 || bad_outer_option && outer_header > 20);
      if (fixed_header && outer_header != 20)
        known[0] = 0;
      len[0] = outer_length_delta > pad;

      // UDP ends at its own length, TCP and ICMP at the IP datagram's
      stop = outer_stop + (outer_proto == PROTO_UDP ? outer_l4_length_delta : outer_length_delta);
      csum[1] = transport_fails(packet, 1, outer_proto, stop, outer_l3 + (outer_ipv6 ? 8 : 12), outer_ipv6 ? 32 : 8,
                                outer_proto == PROTO_UDP && !outer_ipv6);
      if (stop < (outer_proto == PROTO_UDP ? int'(packet.offset[15:8]) + 6 : outer_l3 + 6))
        known[1] = 0;
      len[1] = outer_proto == PROTO_UDP &&
               (outer_l4_length_delta > pad || outer_l4_length_delta > outer_length_delta);

      if (tunnel) begin
        csum[2] = bad_inner_l3 || bad_inner_option && inner_header > 20;
        len[2] = inner_length_delta > inner_pad + pad || inner_length_delta > inner_pad + outer_l4_length_delta;
        stop = inner_stop + (inner_proto == PROTO_UDP ? inner_l4_length_delta : inner_length_delta);
        csum[3] = transport_fails(packet, 3, inner_proto, stop, inner_l3 + 12, 8, inner_proto == PROTO_UDP);
        if (stop < (inner_proto == PROTO_UDP ? int'(packet.offset[31:24]) + 6 : inner_l3 + 6))
          known[3] = 0;
        len[3] = inner_proto == PROTO_UDP &&
                 (inner_l4_length_delta > inner_pad + pad || inner_l4_length_delta > inner_length_delta);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        packet.csum_expected[lane] = csum[lane];
        packet.len_expected[lane] = len[lane];
        packet.known[lane] = known[lane];
      end
    endfunction
  endclass

  // sets the length and checksum fields of one lane so that it passes, where they lie in the packet,
  // with its declared end that many bytes before the packet end
  function automatic void fix_lane(ref bytes_t packet, input desc_t desc, input logic [31:0] offset,
                                   input int padding = 0);
    span_t span;
    int length;
    logic [15:0] total;
    logic [15:0] value;
    span = lane_span(desc, offset);
    if (desc.len_kind != LEN_NONE && span.length_field + 1 < packet.size()) begin
      length = packet.size() - padding - span.a_start - (desc.len_kind == LEN_IPV6 ? 40 : 0);
      if (length >= 0 && length < 65536) begin
        put16(packet, span.length_field, 16'(length));
        if (desc.a_end == A_END_PACKET)
          span.a_stop = packet.size() - padding;
      end
    end
    if (desc.a_end != A_END_NONE && span.checksum_field + 1 < packet.size()) begin
      if (!in_span(span, span.checksum_field) || !in_span(span, span.checksum_field + 1))
        return;
      put16(packet, span.checksum_field, 16'h0000);
      total = lane_total(desc, offset, packet);
      value = ~total;
      put16(packet, span.checksum_field, span.checksum_field % 2 == 1 ? swap16(value) : value);
    end
  endfunction

endpackage
