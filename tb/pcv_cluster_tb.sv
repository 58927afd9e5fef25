`timescale 1ns/1ps

module pcv_cluster_tb;

  import pcv_pkg::*;
  import pcv_model_pkg::*;

  localparam int SCAN_BITS = PARTITIONS * PART_CHAINS + TOP_CHAINS;
  localparam int COUNTERS = 2 + LANES;
  localparam int HISTORY = 4096;
  localparam int STAT_DELAY = 6;
  localparam int RESET_GRACE = 4;
  localparam int RELEASE_EDGES = 4;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real SAMPLE_LEAD = 0.1;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // register map
  localparam logic [11:0] DESC_ADDR = 12'h000;
  localparam logic [11:0] CMD_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h014;
  localparam logic [11:0] COUNT_ADDR = 12'h100;
  localparam logic [31:0] CMD_BUSY = 32'h0000_0001;
  localparam logic [31:0] BCAST_BUSY = 32'h0000_0002;
  localparam logic [31:0] ERROR_FLAG = 32'h0000_0004;
  localparam logic [31:0] CORE_RESET = 32'h0000_0008;
  localparam logic [31:0] HELD = 32'h0000_ff00;
  localparam logic [31:0] BUSY = CMD_BUSY | BCAST_BUSY;
  localparam logic [31:0] STATUS_ZERO = 32'hffff_00f0;

  // traffic modes
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_SINGLE = 1;
  localparam int TRAFFIC_MIXED = 2;
  localparam int TRAFFIC_DRAIN = 3;

  // directed test rows, clear of the standard states
  localparam logic [7:0] ROW_A = 8'hc0;
  localparam logic [7:0] ROW_B = 8'hc1;
  localparam logic [7:0] ROW_C = 8'hc2;
  localparam logic [7:0] ROW_D = 8'hc3;
  localparam logic [7:0] ROW_E = 8'hc4;
  localparam logic [7:0] ROW_F = 8'hc5;
  localparam logic [7:0] ROW_SWEEP = 8'hd0;
  localparam logic [7:0] ROW_AFTER = 8'he0;
  localparam logic [7:0] ROW_RANDOM = 8'h80;
  localparam logic [7:0] ROW_ZERO = 8'hc8;
  localparam logic [7:0] ROW_WRAP = 8'hcc;
  localparam logic [7:0] ROW_HOLD = 8'hc9;
  localparam logic [7:0] ROW_EARLY = 8'hca;
  localparam logic [7:0] ROW_LATE = 8'hcb;

  // descriptor bits of a table row, the rest being reserved
  localparam logic [127:0] DESC_BITS = 128'({LANES{{(DESC_WIDTH - DESC_USED){1'b0}}, {DESC_USED{1'b1}}}});

  // rows that differ only in bit 5
  localparam logic [7:0] ROW_TWIN_LOW = 8'h98;
  localparam logic [7:0] ROW_TWIN_HIGH = 8'hb8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // the tests set these requests and only this process drives the reset pins,
  // because writes made only from class methods are missed by verilator when it
  // orders combinational logic, so a synchronous reset mux in a netlist acts a clock late
  logic core_rst_n_request = 1'b0;
  logic fabric_rst_n_request = 1'b0;

  initial
    forever begin
      @(core_rst_n_request or fabric_rst_n_request);
      core_rst_n = core_rst_n_request;
      fabric_rst_n = fabric_rst_n_request;
    end

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  logic [PARTITIONS-1:0] in_valid = '0;
  logic [PARTITIONS-1:0] in_sop = '0;
  logic [PARTITIONS-1:0] in_eop = '0;
  logic [7*PARTITIONS-1:0] in_bytes = '0;
  logic [6*PARTITIONS-1:0] in_chan = '0;
  logic [512*PARTITIONS-1:0] in_data = '0;
  logic [8*PARTITIONS-1:0] in_state = '0;
  logic [32*PARTITIONS-1:0] in_offset = '0;

  logic [PARTITIONS-1:0] out_valid;
  logic [PARTITIONS-1:0] out_sop;
  logic [PARTITIONS-1:0] out_eop;
  logic [7*PARTITIONS-1:0] out_bytes;
  logic [6*PARTITIONS-1:0] out_chan;
  logic [512*PARTITIONS-1:0] out_data;
  logic [LANES*PARTITIONS-1:0] out_csum_err;
  logic [LANES*PARTITIONS-1:0] out_len_err;
  logic [PARTITIONS-1:0] out_drop;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pcv_cluster dut (.*);

  // clocks
  real core_period = 0.98;
  longint core_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the fabric clock starts off the 20 ps grid so that its edges never meet core edges
  initial begin
    #0.313;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // time of the last rising core edge, for the phase of the fabric clock against it
  realtime core_rise = 0.0;

  always @(posedge core_clk)
    core_rise = $realtime;

  // reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("error at %0.3f ns: %s", $realtime, message);
    if (errors == 200) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    #100000;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  // table and models
  pcv_model models [PARTITIONS];
  logic [7:0] pending_rows [$];
  logic [127:0] pending_data [$];

  class stream;
    beat_t beats [$];
    logic [5:0] chan;
    int gap;
  endclass

  // frame generation sits in a class because Verilator copies module functions into every caller
  class frame_source;

    logic [127:0] table_rows [256];
    bit table_written [256];
    bit row_busy [256];
    logic [7:0] row_family [256];
    logic [7:0] traffic_states [$];
    int traffic_mode [PARTITIONS];
    int idle_percent = 10;
    int fault_percent = 30;
    int max_streams = 4;
    int max_gap = 2;
    int orphan_percent = 0;
    int reopen_percent = 0;
    int long_percent = 3;
    bit oversize_next [PARTITIONS];
    stream streams [PARTITIONS][$];

    function new();
      foreach (table_rows[r]) begin
        table_rows[r] = '0;
        table_written[r] = 1'b0;
        row_busy[r] = 1'b0;
        row_family[r] = 8'h00;
      end
      foreach (traffic_mode[p]) begin
        traffic_mode[p] = TRAFFIC_OFF;
        oversize_next[p] = 1'b0;
      end
    endfunction

    function logic [127:0] variant_row(int variant);
      desc_t none;
      none = '0;
      case (variant)
        0: return standard_row(STATE_IPV4_UDP);
        1: return make_row(make_desc(0, A_END_LAYER, 1, B_NONE, 0, LEN_IPV4, 0, 0, 0, 0),
                           udp_lane(1, 0, 0, 0, 0), none, none);
        2: return '0;
        default: return make_row(ipv4_fixed_lane(), udp_lane(1, 0, 0, 1, 1), tcp_lane(1, 0, 0, 0), none);
      endcase
    endfunction

    function logic [127:0] random_row();
      logic [127:0] row;
      desc_t desc;
      row = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        desc = desc_t'($urandom);
        if ($urandom_range(3) == 0)
          desc.b_kind = B_NONE;
        if ($urandom_range(2) == 0)
          desc.ph_proto = 8'h00;
        if (lane == 0 && desc.a_end == A_END_NONE)
          desc.a_end = A_END_PACKET;
        row[lane*DESC_WIDTH +: DESC_USED] = desc;
      end
      if ($urandom_range(1))
        row |= {$urandom, $urandom, $urandom, $urandom} & ~DESC_BITS;
      return row;
    endfunction

    function logic [511:0] random_data();
      logic [511:0] data;
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = $urandom;
      return data;
    endfunction

    function beat_t junk_beat();
      beat_t beat;
      beat = '0;
      beat.sop = 1'($urandom);
      beat.eop = 1'($urandom);
      beat.bytes = 7'($urandom);
      beat.chan = 6'($urandom);
      beat.data = random_data();
      beat.state = 8'($urandom);
      beat.offset = $urandom;
      return beat;
    endfunction

    function int pick_header();
      int roll;
      roll = $urandom_range(99);
      if (roll < 65)
        return 20;
      if (roll < 85)
        return 24;
      if (roll < 93)
        return 4 * $urandom_range(7, 14);
      return 60;
    endfunction

    function int pick_payload();
      int roll;
      roll = $urandom_range(99);
      if (roll < long_percent)
        return $urandom_range(1500, 4000);
      if (roll < 30)
        return $urandom_range(100, 1000);
      return $urandom_range(0, 100);
    endfunction

    function int pick_delta();
      int size;
      size = ($urandom_range(9) == 0) ? $urandom_range(4, 300) : $urandom_range(1, 3);
      return ($urandom_range(1) == 1) ? size : -size;
    endfunction

    function void add_fault(pcv_recipe recipe, bit limited);
      case ($urandom_range(12))
        0: recipe.bad_outer_l3 = 1;
        1: recipe.bad_outer_option = 1;
        2: recipe.bad_outer_l4 = 1;
        3: recipe.zero_outer_l4 = 1;
        4: recipe.bad_inner_l3 = 1;
        5: recipe.bad_inner_l4 = 1;
        6: recipe.zero_inner_l4 = 1;
        7: recipe.outer_length_delta = pick_delta();
        8: recipe.outer_l4_length_delta = pick_delta();
        9: recipe.inner_length_delta = pick_delta();
        10: recipe.inner_l4_length_delta = pick_delta();
        11: if (!limited) recipe.pad = $urandom_range(1, 12);
        default: recipe.bad_inner_option = 1;
      endcase
    endfunction

    // room limits the frame to that many bytes, 0 leaves it free
    function pcv_recipe make_recipe(logic [7:0] family, int room, int faults);
      pcv_recipe recipe;
      int spare;
      recipe = new();
      case (family)
        STATE_IPV4_ICMP: recipe.outer_proto = PROTO_ICMP;
        STATE_IPV4_TCP: recipe.outer_proto = PROTO_TCP;
        STATE_IPV4_FIXED: recipe.fixed_header = 1;
        STATE_IPV6_TCP: begin
          recipe.outer_ipv6 = 1;
          recipe.outer_proto = PROTO_TCP;
        end
        STATE_IPV6_UDP: recipe.outer_ipv6 = 1;
        STATE_VXLAN_TCP: begin
          recipe.tunnel = 1;
          recipe.inner_proto = PROTO_TCP;
        end
        STATE_VXLAN_UDP: recipe.tunnel = 1;
        default: ;
      endcase

      if (room > 0) begin
        recipe.link = 0;
        recipe.payload = 0;
        recipe.outer_header = 20;
        recipe.inner_header = 20;
        spare = room - recipe.header_bytes();
        if (spare < 0)
          return null;
        recipe.link = $urandom_range(spare);
        recipe.payload = $urandom_range(spare - recipe.link);
      end else begin
        recipe.link = $urandom_range(40);
        recipe.outer_header = (family == STATE_IPV4_FIXED && $urandom_range(3) != 0) ? 20 : pick_header();
        recipe.inner_header = pick_header();
        recipe.payload = pick_payload();
      end

      if (recipe.tunnel)
        recipe.zero_outer_l4 = $urandom_range(99) < 60;
      if ($urandom_range(99) < faults) begin
        add_fault(recipe, room > 0);
        if ($urandom_range(3) == 0)
          add_fault(recipe, room > 0);
      end
      return recipe;
    endfunction

    function pcv_packet raw_packet(logic [7:0] state, int room);
      pcv_packet packet;
      bytes_t data;
      int length;
      packet = new();
      if (room > 0)
        length = $urandom_range(1, room);
      else
        length = $urandom_range(3) == 0 ? $urandom_range(1, 64) : $urandom_range(65, 700);
      data = random_bytes(length);
      packet.offset = {8'($urandom_range(200)), 8'($urandom_range(160)), 8'($urandom_range(120)), 8'($urandom_range(60))};
      if ($urandom_range(1) == 1)
        for (int lane = 0; lane < LANES; lane++)
          fix_lane(data, lane_desc(table_rows[state], lane), packet.offset);
      packet.data = data;
      packet.state = state;
      return packet;
    endfunction

    function pcv_packet packet_for(logic [7:0] state, int room, int faults);
      pcv_packet packet;
      pcv_recipe recipe;
      recipe = null;
      if (row_family[state] != 8'h00)
        recipe = make_recipe(row_family[state], room, faults);
      if (recipe == null)
        return raw_packet(state, room);
      packet = recipe.build();
      if (room == 0 && $urandom_range(99) < faults / 8)
        repeat ($urandom_range(1, 8))
          if (packet.data.size() > 1)
            void'(packet.data.pop_back());
      packet.state = state;
      return packet;
    endfunction

    function stream packet_stream(pcv_packet packet, logic [5:0] chan);
      stream frame;
      beat_t beat;
      int count;
      int beats;
      frame = new();
      frame.chan = chan;
      frame.gap = 0;
      count = packet.data.size();
      beats = (count + 63) / 64;
      for (int i = 0; i < beats; i++) begin
        beat = junk_beat();
        beat.valid = 1'b1;
        beat.sop = (i == 0);
        beat.eop = (i == beats - 1);
        beat.chan = chan;
        for (int k = 0; k < 64 && 64 * i + k < count; k++)
          beat.data[8*k +: 8] = packet.data[64*i+k];
        if (beat.sop) begin
          beat.state = packet.state;
          beat.offset = packet.offset;
        end
        if (beat.eop) begin
          beat.bytes = 7'(count - 64 * i);
          if (beat.bytes == 7'd64)
            case ($urandom_range(3))
              0: beat.bytes = 7'd0;
              1: beat.bytes = 7'($urandom_range(65, 127));
              default: ;
            endcase
        end
        frame.beats.push_back(beat);
      end
      return frame;
    endfunction

    function int pick_state();
      logic [7:0] usable [$];
      foreach (traffic_states[i])
        if (table_written[traffic_states[i]] && !row_busy[traffic_states[i]])
          usable.push_back(traffic_states[i]);
      if (usable.size() == 0)
        return -1;
      return int'(usable[$urandom_range(usable.size() - 1)]);
    endfunction

    function logic [5:0] free_channel(int p);
      bit used [CHANNELS];
      logic [5:0] chan;
      foreach (streams[p][i])
        used[streams[p][i].chan] = 1'b1;
      chan = 6'($urandom);
      for (int i = 0; i < CHANNELS && used[chan]; i++)
        chan = chan + 6'd1;
      return chan;
    endfunction

    function stream new_stream(int p);
      stream frame;
      beat_t beat;
      pcv_packet packet;
      int state;
      int victim;
      logic [5:0] chan;

      // beats on a closed channel
      if ($urandom_range(99) < orphan_percent) begin
        frame = new();
        frame.chan = free_channel(p);
        frame.gap = 0;
        repeat ($urandom_range(1, 2)) begin
          beat = junk_beat();
          beat.valid = 1'b1;
          beat.sop = 1'b0;
          beat.eop = 1'b0;
          beat.chan = frame.chan;
          frame.beats.push_back(beat);
        end
        frame.beats[frame.beats.size()-1].eop = 1'($urandom);
        return frame;
      end

      state = pick_state();
      if (state < 0)
        return null;
      chan = free_channel(p);

      // a new packet on an open channel cuts the old one short
      if (streams[p].size() > 0 && $urandom_range(99) < reopen_percent) begin
        victim = $urandom_range(streams[p].size() - 1);
        chan = streams[p][victim].chan;
        streams[p].delete(victim);
      end

      if (oversize_next[p]) begin
        oversize_next[p] = 1'b0;
        packet = packet_for(8'(state), 0, 0);
        packet.data = {packet.data, random_bytes(255 * 64 + 1 - packet.data.size() % 64)};
        if ($urandom_range(1) == 1)
          packet.data = {packet.data, random_bytes($urandom_range(1, 200))};
      end else begin
        packet = packet_for(8'(state), 0, fault_percent);
      end
      return packet_stream(packet, chan);
    endfunction

    function beat_t traffic_beat(int p);
      int ready [$];
      int pick;
      int state;
      stream frame;
      beat_t beat;

      foreach (streams[p][i])
        if (streams[p][i].gap > 0)
          streams[p][i].gap--;

      case (traffic_mode[p])
        TRAFFIC_OFF: return junk_beat();
        TRAFFIC_SINGLE: begin
          state = pick_state();
          if (state < 0)
            return junk_beat();
          frame = packet_stream(packet_for(8'(state), 64, fault_percent), 6'($urandom));
          return frame.beats[0];
        end
        default: ;
      endcase

      if (traffic_mode[p] == TRAFFIC_MIXED && $urandom_range(99) < idle_percent)
        return junk_beat();
      // a frame whose row is being rewritten waits with its SOP until the write has reached every partition
      foreach (streams[p][i])
        if (streams[p][i].gap == 0 && !(streams[p][i].beats[0].sop && row_busy[streams[p][i].beats[0].state]))
          ready.push_back(i);
      if (traffic_mode[p] == TRAFFIC_MIXED && streams[p].size() < max_streams &&
          (ready.size() == 0 || $urandom_range(3) == 0)) begin
        frame = new_stream(p);
        if (frame != null) begin
          streams[p].push_back(frame);
          ready.push_back(streams[p].size() - 1);
        end
      end
      if (ready.size() == 0)
        return junk_beat();

      pick = ready[$urandom_range(ready.size() - 1)];
      frame = streams[p][pick];
      beat = frame.beats.pop_front();
      frame.gap = 1 + $urandom_range(max_gap);
      if (frame.beats.size() == 0)
        streams[p].delete(pick);
      return beat;
    endfunction

    // one-beat frame telling two row contents apart
    function bit probe_beat(logic [7:0] row, logic [127:0] first, logic [127:0] second, logic [5:0] chan,
                            output beat_t beat);
      pcv_model model_first;
      pcv_model model_second;
      stream frame;
      beat_t verdict_first;
      beat_t verdict_second;
      for (int attempt = 0; attempt < 400; attempt++) begin
        frame = packet_stream(packet_for(row, 64, 80), chan);
        beat = frame.beats[0];
        model_first = new();
        model_first.write_row(row, first);
        model_second = new();
        model_second.write_row(row, second);
        verdict_first = model_first.step(beat);
        verdict_second = model_second.step(beat);
        if ({verdict_first.csum_err, verdict_first.len_err, verdict_first.drop} !=
            {verdict_second.csum_err, verdict_second.len_err, verdict_second.drop})
          return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

  frame_source source;

  // ingress and egress
  typedef struct {
    beat_t beat;
    bit has_alternative;
    logic [127:0] alternative_row;
    int tag;
  } directed_t;

  typedef struct {
    longint due;
    beat_t beat;
    beat_t verdict;
    beat_t alternative;
    bit has_alternative;
    int tag;
    bit measured;
    logic [7:0] packet_state;
  } expect_t;

  directed_t directed [PARTITIONS][$];
  expect_t expected [PARTITIONS][$];
  int probe_outcome [int];
  longint accept_from = NEVER;
  longint egress_quiet_until = NEVER;
  bit egress_seen [PARTITIONS];
  logic [7:0] open_state [PARTITIONS][CHANNELS];
  beat_t egress_last [PARTITIONS];
  longint checked_beats = 0;
  longint ignored_beats = 0;
  longint idle_slots = 0;
  bit measuring = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_beats = 0;
  int unsigned predicted [PARTITIONS][COUNTERS];
  int unsigned history [PARTITIONS][COUNTERS][HISTORY];
  longint history_floor = 0;
  longint event_total [3] = '{0, 0, 0};

  function automatic beat_t egress_beat(int p);
    beat_t beat;
    beat = '0;
    beat.valid = out_valid[p];
    beat.sop = out_sop[p];
    beat.eop = out_eop[p];
    beat.bytes = out_bytes[7*p +: 7];
    beat.chan = out_chan[6*p +: 6];
    beat.data = out_data[512*p +: 512];
    beat.csum_err = out_csum_err[LANES*p +: LANES];
    beat.len_err = out_len_err[LANES*p +: LANES];
    beat.drop = out_drop[p];
    return beat;
  endfunction

  function automatic void put_beat(int p, beat_t beat);
    in_valid[p] = beat.valid;
    in_sop[p] = beat.sop;
    in_eop[p] = beat.eop;
    in_bytes[7*p +: 7] = beat.bytes;
    in_chan[6*p +: 6] = beat.chan;
    in_data[512*p +: 512] = beat.data;
    in_state[8*p +: 8] = beat.state;
    in_offset[32*p +: 32] = beat.offset;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("valid %0d sop %0d eop %0d bytes %0d chan %0d csum %b len %b drop %0d data %h",
                     beat.valid, beat.sop, beat.eop, beat.bytes, beat.chan, beat.csum_err, beat.len_err,
                     beat.drop, beat.data[63:0]);
  endfunction

  function automatic bit same_outputs(beat_t a, beat_t b);
    return {a.sop, a.eop, a.bytes, a.chan, a.data, a.csum_err, a.len_err, a.drop} ===
           {b.sop, b.eop, b.bytes, b.chan, b.data, b.csum_err, b.len_err, b.drop};
  endfunction

  function automatic void count_events(int p, beat_t verdict);
    if (verdict.drop)
      predicted[p][0]++;
    if (|verdict.len_err)
      predicted[p][1]++;
    for (int lane = 0; lane < LANES; lane++)
      if (verdict.csum_err[lane])
        predicted[p][2+lane]++;
    event_total[0] += verdict.drop;
    event_total[1] += |verdict.len_err;
    event_total[2] += $countones(verdict.csum_err);
  endfunction

  function automatic void match_beat(int p, expect_t entry, beat_t seen);
    bit primary;
    bit alternative;
    beat_t verdict;
    if (!seen.valid) begin
      fail($sformatf("partition %0d: beat due at edge %0d is missing, expected %s", p, entry.due,
                     beat_text(entry.verdict)));
      if (entry.tag != 0)
        probe_outcome[entry.tag] = -1;
      return;
    end
    if ({seen.sop, seen.eop, seen.bytes, seen.chan} !== {entry.beat.sop, entry.beat.eop, entry.beat.bytes, entry.beat.chan} ||
        seen.data !== entry.beat.data)
      fail($sformatf("partition %0d edge %0d: beat %s, expected %s", p, core_edge, beat_text(seen),
                     beat_text(entry.beat)));
    if (!seen.eop && (|seen.csum_err || |seen.len_err || seen.drop))
      fail($sformatf("partition %0d edge %0d: flags on a beat without EOP: %s", p, core_edge, beat_text(seen)));
    primary = {seen.csum_err, seen.len_err, seen.drop} === {entry.verdict.csum_err, entry.verdict.len_err, entry.verdict.drop};
    alternative = entry.has_alternative &&
                  {seen.csum_err, seen.len_err, seen.drop} === {entry.alternative.csum_err, entry.alternative.len_err, entry.alternative.drop};
    if (!primary && !alternative)
      fail($sformatf("partition %0d edge %0d chan %0d state %h: flags csum %b len %b drop %0d, expected csum %b len %b drop %0d",
                     p, core_edge, entry.beat.chan, entry.packet_state, seen.csum_err, seen.len_err, seen.drop,
                     entry.verdict.csum_err, entry.verdict.len_err, entry.verdict.drop));
    if (entry.tag != 0)
      probe_outcome[entry.tag] = primary ? 1 : alternative ? 2 : -1;
    verdict = (!primary && alternative) ? entry.alternative : entry.verdict;
    if (entry.beat.eop)
      count_events(p, verdict);
    checked_beats++;
    if (entry.measured) begin
      measure_beats++;
      if (measure_first < 0)
        measure_first = core_edge;
      measure_last = core_edge;
    end
  endfunction

  function automatic void check_egress();
    beat_t seen;
    expect_t entry;
    for (int p = 0; p < PARTITIONS; p++) begin
      seen = egress_beat(p);
      if (core_edge <= egress_quiet_until) begin
        egress_last[p] = seen;
        continue;
      end
      if (core_edge == egress_quiet_until + 1 && !seen.valid &&
          (seen.sop || seen.eop || |seen.csum_err || |seen.len_err || seen.drop))
        fail($sformatf("partition %0d edge %0d: egress flags still set after a core reset: %s", p, core_edge,
                       beat_text(seen)));
      while (expected[p].size() > 0 && expected[p][0].due < core_edge) begin
        fail($sformatf("partition %0d: beat due at edge %0d never left", p, expected[p][0].due));
        void'(expected[p].pop_front());
      end
      if (expected[p].size() > 0 && expected[p][0].due == core_edge) begin
        entry = expected[p].pop_front();
        match_beat(p, entry, seen);
        egress_seen[p] = 1'b1;
        egress_last[p] = seen;
      end else if (seen.valid) begin
        fail($sformatf("partition %0d edge %0d: unexpected beat %s", p, core_edge, beat_text(seen)));
        egress_last[p] = seen;
      end else if (egress_seen[p] && !same_outputs(seen, egress_last[p])) begin
        fail($sformatf("partition %0d edge %0d: egress changed while out_valid is low: %s, last beat %s",
                       p, core_edge, beat_text(seen), beat_text(egress_last[p])));
        egress_last[p] = seen;
      end
    end
  endfunction

  function automatic void record_history();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COUNTERS; c++)
        history[p][c][core_edge % HISTORY] = predicted[p][c];
  endfunction

  function automatic void drive_ingress();
    longint take;
    bit live;
    directed_t entry;
    expect_t item;
    beat_t beat;
    pcv_model scratch;
    take = core_edge + 1;
    live = core_rst_n && take >= accept_from;
    for (int p = 0; p < PARTITIONS; p++) begin
      entry.has_alternative = 1'b0;
      entry.tag = 0;
      if (directed[p].size() > 0) begin
        entry = directed[p].pop_front();
        beat = entry.beat;
      end else
        beat = source.traffic_beat(p);
      put_beat(p, beat);
      if (!beat.valid && live)
        idle_slots++;
      if (beat.valid && !live)
        ignored_beats++;
      if (beat.valid && live) begin
        item.due = take + LATENCY;
        item.beat = beat;
        item.verdict = models[p].step(beat);
        item.has_alternative = entry.has_alternative;
        item.alternative = '0;
        if (entry.has_alternative) begin
          scratch = new();
          scratch.write_row(beat.state, entry.alternative_row);
          item.alternative = scratch.step(beat);
        end
        item.tag = entry.tag;
        item.measured = measuring && p == 0;
        if (beat.sop)
          open_state[p][beat.chan] = beat.state;
        item.packet_state = open_state[p][beat.chan];
        expected[p].push_back(item);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    check_egress();
    record_history();
    drive_ingress();
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] data;
    int idle;
  } ahb_op_t;

  typedef struct {
    bit done;
    bit error;
    logic [31:0] data;
    int waits;
    longint first_edge;
    longint last_edge;
  } ahb_result_t;

  int bus_wait_count = 0;
  int bus_done_count = 0;

  function automatic ahb_op_t write_op(logic [11:0] addr, logic [31:0] data, int idle = 0, logic [2:0] size = 3'd2);
    ahb_op_t transfer;
    transfer.write = 1'b1;
    transfer.addr = addr;
    transfer.size = size;
    transfer.data = data;
    transfer.idle = idle;
    return transfer;
  endfunction

  function automatic ahb_op_t read_op(logic [11:0] addr, int idle = 0, logic [2:0] size = 3'd2);
    ahb_op_t transfer;
    transfer.write = 1'b0;
    transfer.addr = addr;
    transfer.size = size;
    transfer.data = '0;
    transfer.idle = idle;
    return transfer;
  endfunction

  function automatic void drive_address(bit active, ahb_op_t transfer);
    if (active) begin
      ahb_hsel = 1'b1;
      ahb_haddr = transfer.addr;
      ahb_htrans = 2'b10;
      ahb_hwrite = transfer.write;
      ahb_hsize = transfer.size;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end
  endfunction

  // pipelined transfers
  task automatic serve_transfers(input ahb_op_t transfers [$], ref ahb_result_t results [$], input bit at_negedge);
    int next;
    int active;
    int idle_left;
    bit presenting;
    ahb_result_t empty;
    empty = '{default: 0};
    results.delete();
    foreach (transfers[i])
      results.push_back(empty);
    next = 0;
    active = -1;
    idle_left = transfers.size() > 0 ? transfers[0].idle : 0;
    while (next < transfers.size() || active >= 0) begin
      if (!at_negedge)
        @(negedge fabric_clk);
      at_negedge = 1'b0;
      presenting = next < transfers.size() && idle_left == 0;
      drive_address(presenting, transfers[presenting ? next : 0]);
      ahb_hwdata = (active >= 0 && transfers[active].write) ? transfers[active].data : $urandom;
      #(FABRIC_PERIOD / 2.0 - SAMPLE_LEAD);

      // a reset abandons the bus
      if (!fabric_rst_n) begin
        @(negedge fabric_clk);
        drive_address(1'b0, transfers[0]);
        return;
      end

      if (active >= 0) begin
        if (ahb_hreadyout) begin
          results[active].done = 1'b1;
          results[active].error = ahb_hresp;
          results[active].data = ahb_hrdata;
          results[active].last_edge = core_edge;
          bus_done_count++;
          active = -1;
        end else begin
          results[active].waits++;
          bus_wait_count++;
        end
      end
      if (presenting && ahb_hreadyout) begin
        active = next;
        results[next].first_edge = core_edge;
        next++;
        idle_left = next < transfers.size() ? transfers[next].idle : 0;
      end else if (!presenting && idle_left > 0) begin
        idle_left--;
      end
    end
  endtask

  // one process owns the bus so that the master is built once rather than inside every caller
  ahb_op_t bus_request [$];
  ahb_result_t bus_reply [$];
  bit bus_at_negedge;
  int bus_posted = 0;
  int bus_served = 0;

  initial
    forever begin
      wait (bus_posted > bus_served);
      serve_transfers(bus_request, bus_reply, bus_at_negedge);
      bus_served++;
    end

  // bus protocol checks
  bit monitor_armed = 1'b0;
  bit monitor_data_phase = 1'b0;
  bit monitor_write = 1'b0;
  bit monitor_error_first = 1'b0;

  always @(negedge fabric_clk) begin
    #(FABRIC_PERIOD / 2.0 - SAMPLE_LEAD);
    if (monitor_armed) begin
      if (monitor_data_phase) begin
        if (ahb_hresp && !ahb_hreadyout && monitor_error_first)
          fail("ERROR response held longer than two cycles");
        if (ahb_hresp && ahb_hreadyout && !monitor_error_first)
          fail("ERROR response without its first cycle");
        if (!ahb_hresp && monitor_error_first)
          fail("ERROR response without its second cycle");
        if (ahb_hrdata != 32'h0 && !(ahb_hreadyout && !ahb_hresp && !monitor_write))
          fail($sformatf("ahb_hrdata %h outside the last cycle of an OKAY read", ahb_hrdata));
        monitor_error_first = ahb_hresp && !ahb_hreadyout;
      end else begin
        if (!ahb_hreadyout)
          fail("ahb_hreadyout low with no transfer in its data phase");
        if (ahb_hresp)
          fail("ahb_hresp high with no transfer in its data phase");
        if (ahb_hrdata != 32'h0)
          fail($sformatf("ahb_hrdata %h with no transfer in its data phase", ahb_hrdata));
      end
    end
    if (!fabric_rst_n) begin
      monitor_armed = 1'b1;
      monitor_data_phase = 1'b0;
      monitor_error_first = 1'b0;
    end else if (monitor_armed) begin
      if (monitor_data_phase && ahb_hreadyout)
        monitor_data_phase = 1'b0;
      if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
        monitor_data_phase = 1'b1;
        monitor_write = ahb_hwrite;
        monitor_error_first = 1'b0;
      end
    end
  end

  // directed tests, in a class for the same reason as the frame source
  class cluster_tests;

    // with at_negedge set the caller stands at a fabric negedge, and the first transfer starts there
    task ahb_run(input ahb_op_t transfers [$], ref ahb_result_t results [$], input bit at_negedge = 1'b0);
      int ticket;
      bus_request = transfers;
      bus_at_negedge = at_negedge;
      bus_posted++;
      ticket = bus_posted;
      wait (bus_served == ticket);
      results = bus_reply;
    endtask

    // register access
    function void check_okay(ahb_result_t result, string what);
      if (!result.done)
        fail({what, ": transfer never ended"});
      else if (result.error)
        fail({what, ": ERROR response where OKAY is due"});
    endfunction

    function void check_error(ahb_result_t result, string what);
      if (!result.done)
        fail({what, ": transfer never ended"});
      else if (!result.error)
        fail({what, ": OKAY response where ERROR is due"});
    endfunction

    task bus_write(logic [11:0] addr, logic [31:0] data);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      transfers.push_back(write_op(addr, data));
      ahb_run(transfers, results);
      check_okay(results[0], $sformatf("write %h", addr));
    endtask

    task bus_read(logic [11:0] addr, output logic [31:0] data);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      transfers.push_back(read_op(addr));
      ahb_run(transfers, results);
      check_okay(results[0], $sformatf("read %h", addr));
      data = results[0].data;
    endtask

    task expect_read(logic [11:0] addr, logic [31:0] value, string what);
      logic [31:0] data;
      bus_read(addr, data);
      if (data !== value)
        fail($sformatf("%s: read %h gave %h, expected %h", what, addr, data, value));
    endtask

    task expect_refused(bit write, logic [11:0] addr, logic [2:0] size, string what);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      transfers.push_back(write ? write_op(addr, $urandom, 0, size) : read_op(addr, 0, size));
      ahb_run(transfers, results);
      check_error(results[0], $sformatf("%s %s %h size %0d", what, write ? "write" : "read", addr, size));
    endtask

    task read_status(output logic [31:0] status);
      bus_read(STATUS_ADDR, status);
      if ((status & STATUS_ZERO) != 32'h0)
        fail($sformatf("STATUS %h has reserved bits set", status));
      if ((status & HELD) != 32'h0 && (status & (BCAST_BUSY | CORE_RESET)) == 32'h0)
        fail($sformatf("STATUS %h shows a held write with bcast_busy low", status));
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, string what, int reads = 300);
      logic [31:0] status;
      for (int i = 0; i < reads; i++) begin
        read_status(status);
        if ((status & mask) == value)
          return;
      end
      fail($sformatf("%s: STATUS stays %h, waiting for %h under mask %h", what, status, value, mask));
    endtask

    task expect_status(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) != value)
        fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    endtask

    function logic [11:0] count_addr(int p, int c);
      return COUNT_ADDR + 12'(32 * p + 4 * c);
    endfunction

    function logic [31:0] held_bits(logic [PARTITIONS-1:0] partitions);
      return {16'h0, partitions, 8'h0};
    endfunction

    // commands
    function void note_command(logic [7:0] row, logic [127:0] data);
      pending_rows.push_back(row);
      pending_data.push_back(data);
    endfunction

    function void commit_row(logic [7:0] row, logic [127:0] data);
      source.table_rows[row] = data;
      source.table_written[row] = 1'b1;
      source.row_busy[row] = 1'b0;
      foreach (models[p])
        models[p].write_row(row, data);
    endfunction

    function void commit();
      while (pending_rows.size() > 0)
        commit_row(pending_rows.pop_front(), pending_data.pop_front());
    endfunction

    function void forget_pending(logic [7:0] row);
      for (int i = pending_rows.size() - 1; i >= 0; i--)
        if (pending_rows[i] == row) begin
          pending_rows.delete(i);
          pending_data.delete(i);
        end
    endfunction

    function void command_ops(ref ahb_op_t transfers [$], input logic [7:0] row, input logic [127:0] data);
      for (int n = 0; n < 4; n++)
        transfers.push_back(write_op(DESC_ADDR + 12'(4 * n), data[32*n +: 32]));
      transfers.push_back(write_op(CMD_ADDR, {24'h0, row}));
    endfunction

    // a row is kept from traffic while its content may differ between partitions
    task send_command(logic [7:0] row, logic [127:0] data);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      if (!source.table_written[row] || source.table_rows[row] != data)
        source.row_busy[row] = 1'b1;
      command_ops(transfers, row, data);
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], $sformatf("command for row %h", row));
      note_command(row, data);
    endtask

    task settle();
      wait_status(CMD_BUSY, 0, "command not taken");
      repeat (4) @(negedge fabric_clk);
      wait_status(BUSY, 0, "broadcast not finished");
      commit();
    endtask

    // counters
    function int unsigned history_at(int p, int c, longint moment);
      if (moment <= history_floor)
        return 0;
      if (core_edge - moment >= HISTORY) begin
        fail("counter history too short for this read");
        return 0;
      end
      return history[p][c][moment % HISTORY];
    endfunction

    function void check_count(int p, int c, ahb_result_t result, string what);
      int unsigned low;
      int unsigned high;
      check_okay(result, $sformatf("%s: COUNT %0d.%0d", what, p, c));
      if (!result.done || result.error)
        return;
      if (result.waits < 1)
        fail($sformatf("%s: COUNT %0d.%0d read without wait states", what, p, c));
      // the copy edge follows the address phase and precedes the edge at which the data came back
      low = history_at(p, c, result.first_edge + 1 - STAT_DELAY);
      high = history_at(p, c, result.last_edge - 1);
      if (result.data < low || result.data > high)
        fail($sformatf("%s: COUNT %0d.%0d read %0d, expected %0d to %0d", what, p, c, result.data, low, high));
    endfunction

    task read_count(int p, int c, string what, output logic [31:0] value);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      transfers.push_back(read_op(count_addr(p, c)));
      ahb_run(transfers, results);
      check_count(p, c, results[0], what);
      value = results[0].data;
    endtask

    task check_counters_exact(string what);
      logic [31:0] first;
      logic [31:0] second;
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < COUNTERS; c++) begin
          read_count(p, c, what, first);
          read_count(p, c, what, second);
          if (first !== predicted[p][c] || second !== first)
            fail($sformatf("%s: COUNT %0d.%0d read %0d then %0d, expected %0d", what, p, c, first, second,
                           predicted[p][c]));
        end
    endtask

    // traffic control
    task core_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    task fabric_cycles(int count);
      repeat (count) @(negedge fabric_clk);
    endtask

    function void set_traffic(int mode);
      foreach (source.traffic_mode[p])
        source.traffic_mode[p] = mode;
    endfunction

    function bit egress_empty();
      foreach (expected[p])
        if (expected[p].size() > 0 || directed[p].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // finish started packets and let their events reach the counters
    task drain(string what);
      bit busy;
      set_traffic(TRAFFIC_DRAIN);
      for (int i = 0; i < 20000; i++) begin
        @(negedge core_clk);
        busy = !egress_empty();
        foreach (source.streams[p])
          busy |= source.streams[p].size() > 0;
        if (!busy)
          break;
      end
      if (!egress_empty())
        fail({what, ": traffic did not drain"});
      set_traffic(TRAFFIC_OFF);
      core_cycles(STAT_DELAY + 8);
    endtask

    // probes of one table row
    int next_tag = 1;

    // outcome is 1 for the models' content, 2 for the other content and -1 for neither
    task probe_row(logic [7:0] row, logic [127:0] first, logic [127:0] second, bit either,
                   ref int outcome [PARTITIONS], ref logic [127:0] content [PARTITIONS]);
      int tags [PARTITIONS];
      logic [127:0] other [PARTITIONS];
      directed_t entry;
      bit waiting;
      for (int p = 0; p < PARTITIONS; p++) begin
        outcome[p] = 0;
        content[p] = models[p].read_row(row);
        other[p] = (content[p] == first) ? second : first;
        if (!source.probe_beat(row, content[p], other[p], source.free_channel(p), entry.beat))
          fail($sformatf("no frame tells the two contents of row %h apart", row));
        entry.has_alternative = either;
        entry.alternative_row = other[p];
        entry.tag = next_tag++;
        tags[p] = entry.tag;
        directed[p].push_back(entry);
      end
      for (int i = 0; i < 2000; i++) begin
        @(negedge core_clk);
        waiting = 1'b0;
        foreach (tags[p])
          if (!probe_outcome.exists(tags[p]))
            waiting = 1'b1;
        if (!waiting)
          break;
      end
      foreach (tags[p]) begin
        if (probe_outcome.exists(tags[p]))
          outcome[p] = probe_outcome[tags[p]];
        if (outcome[p] == 0)
          fail($sformatf("probe of row %h on partition %0d never left the egress", row, p));
        if (outcome[p] == 2)
          content[p] = other[p];
      end
    endtask

    // every partition must use the content that its model holds
    task probe_new(logic [7:0] row, logic [127:0] first, logic [127:0] second, string what);
      int outcome [PARTITIONS];
      logic [127:0] content [PARTITIONS];
      probe_row(row, first, second, 1'b0, outcome, content);
      foreach (outcome[p])
        if (outcome[p] != 1)
          fail($sformatf("%s: partition %0d does not use the expected content of row %h", what, p, row));
    endtask

    // the row holds either content, the same on every partition, and the models follow it
    task probe_uniform(logic [7:0] row, logic [127:0] first, logic [127:0] second, string what);
      int outcome [PARTITIONS];
      logic [127:0] content [PARTITIONS];
      probe_row(row, first, second, 1'b1, outcome, content);
      foreach (content[p])
        if (content[p] != content[0])
          fail($sformatf("%s: partitions 0 and %0d hold different contents of row %h", what, p, row));
      commit_row(row, content[0]);
    endtask

    // each partition may hold either content
    task probe_each(logic [7:0] row, logic [127:0] first, logic [127:0] second, string what);
      int outcome [PARTITIONS];
      logic [127:0] content [PARTITIONS];
      probe_row(row, first, second, 1'b1, outcome, content);
      foreach (outcome[p])
        if (outcome[p] < 1)
          fail($sformatf("%s: partition %0d holds neither content of row %h", what, p, row));
    endtask

    function void idle_slot(int p);
      directed_t entry;
      entry.beat = source.junk_beat();
      entry.has_alternative = 1'b0;
      entry.alternative_row = '0;
      entry.tag = 0;
      directed[p].push_back(entry);
    endfunction

    function logic [PARTITIONS-1:0] upper_half();
      logic [PARTITIONS-1:0] mask;
      mask = '0;
      for (int p = PARTITIONS / 2; p < PARTITIONS; p++)
        mask[p] = 1'b1;
      return mask;
    endfunction

    // resets
    function void forget_core_state();
      egress_quiet_until = core_edge + RESET_GRACE;
      accept_from = NEVER;
      history_floor = core_edge;
      for (int p = 0; p < PARTITIONS; p++) begin
        models[p].reset();
        expected[p].delete();
        source.streams[p].delete();
        for (int c = 0; c < COUNTERS; c++)
          predicted[p][c] = 0;
      end
    endfunction

    // the reset pin moves a third of a cycle after an edge, well away from either edge
    task assert_core_reset();
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n_request = 1'b0;
      forget_core_state();
    endtask

    // beats at the three edges after the release must be ignored, the fourth edge takes an SOP on every slice
    function void first_cycle_beats(int p);
      directed_t entry;
      stream ignored_single;
      stream ignored_open;
      stream first;
      beat_t beat;
      int state;
      logic [5:0] chan;
      entry.has_alternative = 1'b0;
      entry.alternative_row = '0;
      entry.tag = 0;
      state = source.pick_state();
      if (state < 0) begin
        fail("no table row left for the first beats after a reset");
        return;
      end
      chan = 6'($urandom);
      ignored_single = source.packet_stream(source.packet_for(8'(state), 64, 100), chan);
      do
        ignored_open = source.packet_stream(source.packet_for(8'(state), 0, 0), chan + 6'd1);
      while (ignored_open.beats.size() < 2);
      do
        first = source.packet_stream(source.packet_for(8'(state), 0, source.fault_percent), chan + 6'd2);
      while (first.beats.size() < 2);

      entry.beat = ignored_single.beats[0];
      directed[p].push_back(entry);
      entry.beat = ignored_open.beats[0];
      directed[p].push_back(entry);
      beat = ignored_single.beats[0];
      beat.sop = 1'b0;
      beat.chan = chan + 6'd3;
      entry.beat = beat;
      directed[p].push_back(entry);
      entry.beat = first.beats.pop_front();
      directed[p].push_back(entry);
      beat = ignored_open.beats[1];
      beat.eop = 1'b1;
      entry.beat = beat;
      directed[p].push_back(entry);
      while (first.beats.size() > 0) begin
        entry.beat = first.beats.pop_front();
        directed[p].push_back(entry);
      end
    endfunction

    task release_core_reset(bit first_beats = 1'b1);
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n_request = 1'b1;
      accept_from = core_edge + RELEASE_EDGES;
      for (int p = 0; p < PARTITIONS; p++) begin
        directed[p].delete();
        source.streams[p].delete();
        if (first_beats)
          first_cycle_beats(p);
      end
    endtask

    // returns at the fabric negedge at which the reset ends, so that a transfer can start in that cycle
    task pulse_fabric_reset(int cycles);
      @(negedge fabric_clk);
      fabric_rst_n_request = 1'b0;
      repeat (cycles) @(negedge fabric_clk);
      fabric_rst_n_request = 1'b1;
    endtask

    task power_up();
      core_rst_n_request = 1'b0;
      fabric_rst_n_request = 1'b0;
      set_traffic(TRAFFIC_OFF);
      forget_core_state();
      egress_quiet_until = NEVER;
      foreach (egress_seen[p])
        egress_seen[p] = 1'b0;
      fabric_cycles(8);
      fabric_rst_n_request = 1'b1;
      release_core_reset(1'b0);
      egress_quiet_until = core_edge;
      wait_status(CORE_RESET, 0, "core reset after power-up");
      // the error flag is undefined from power-up until it is first cleared
      bus_write(STATUS_ADDR, ERROR_FLAG);
    endtask

    // The fabric reset starts at a fabric negedge, and the core reset enters a third of a core cycle after the
    // first core edge that follows a delay of whole fabric cycles. Each lasts its own number of fabric cycles.
    // Traffic changes only once the partitions are in reset, so that no held write drains before it.
    task overlapping_resets(int fabric_length, int delay, int core_length);
      fork
        pulse_fabric_reset(fabric_length);
        begin
          @(negedge fabric_clk);
          fabric_cycles(delay);
          assert_core_reset();
          fork
            begin
              core_cycles(6);
              all_standard_states();
              set_traffic(TRAFFIC_MIXED);
            end
            fabric_cycles(core_length);
          join
          release_core_reset();
        end
      join
    endtask

    // A command to a row that no traffic reads, so that every partition writes it at once, met at each core
    // edge in turn by a core reset that enters during a fabric reset. Where the partitions are left with
    // different contents the error flag must be set.
    task cut_broadcast_sweep();
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      int outcome [PARTITIONS];
      logic [127:0] content [PARTITIONS];
      logic [127:0] row_old;
      logic [127:0] row_new;
      logic [31:0] status;
      string what;
      bit mixed;
      int cut;
      cut = 0;
      for (int delay = 0; delay < 16; delay++) begin
        what = $sformatf("core reset %0d core cycles after a CMD write, during a fabric reset", delay);
        row_old = source.table_rows[ROW_E];
        row_new = next_content(ROW_E);
        source.row_busy[ROW_E] = 1'b1;
        transfers.delete();
        command_ops(transfers, ROW_E, row_new);
        ahb_run(transfers, results);
        foreach (results[i])
          check_okay(results[i], what);
        fork
          pulse_fabric_reset(3);
          begin
            core_cycles(delay);
            assert_core_reset();
            fabric_cycles(7);
            release_core_reset(1'b0);
          end
        join
        wait_status(CORE_RESET, 0, {what, ": core reset did not end"});
        wait_status(BUSY, 0, {what, ": command still busy"}, 10);
        read_status(status);
        probe_row(ROW_E, row_old, row_new, 1'b1, outcome, content);
        mixed = 1'b0;
        foreach (content[p])
          if (content[p] != content[0])
            mixed = 1'b1;
        if (mixed)
          cut++;
        if (mixed && (status & ERROR_FLAG) == 0)
          fail($sformatf("%s: partitions left with different rows and STATUS %h", what, status));
        bus_write(STATUS_ADDR, ERROR_FLAG);
        send_command(ROW_E, row_new);
        settle();
      end
      $display("broadcasts cut by a core reset during a fabric reset: %0d of 16", cut);
      if (cut == 0)
        fail("no core reset during a fabric reset cut a broadcast");
    endtask

    // software's checks after a core reset that must have set the error flag, which it then clears
    task expect_error_after_resets(string what);
      wait_status(CORE_RESET, 0, {what, ": core reset did not end"});
      wait_status(CMD_BUSY, 0, {what, ": cmd_busy stays high"}, 10);
      expect_status(ERROR_FLAG | CORE_RESET, ERROR_FLAG, what);
      bus_write(STATUS_ADDR, ERROR_FLAG);
      expect_status(ERROR_FLAG, 0, {what, ": error not cleared by writing 1"});
    endtask

    // table set-up
    task load_standard_table();
      logic [7:0] states [$];
      states = '{STATE_IPV4_ICMP, STATE_IPV4_TCP, STATE_IPV4_UDP, STATE_IPV4_FIXED,
                 STATE_IPV6_TCP, STATE_IPV6_UDP, STATE_VXLAN_TCP, STATE_VXLAN_UDP};
      foreach (states[i]) begin
        source.row_family[states[i]] = states[i];
        send_command(states[i], standard_row(states[i]));
      end
      source.traffic_states = states;
    endtask

    task load_test_rows(logic [7:0] first, int count);
      for (int i = 0; i < count; i++) begin
        source.row_family[first + 8'(i)] = STATE_IPV4_UDP;
        send_command(first + 8'(i), source.variant_row(0));
      end
    endtask

    function void one_beat_states();
      source.traffic_states = '{STATE_IPV4_ICMP, STATE_IPV4_TCP, STATE_IPV4_UDP, STATE_IPV4_FIXED,
                                STATE_IPV6_TCP, STATE_IPV6_UDP};
    endfunction

    function void all_standard_states();
      source.traffic_states = '{STATE_IPV4_ICMP, STATE_IPV4_TCP, STATE_IPV4_UDP, STATE_IPV4_FIXED,
                                STATE_IPV6_TCP, STATE_IPV6_UDP, STATE_VXLAN_TCP, STATE_VXLAN_UDP};
    endfunction

    // tests

    task test_workload();
      logic [31:0] value;
      longint window;
      longint idle_before;
      power_up();
      load_standard_table();
      load_test_rows(ROW_A, 2);
      settle();

      source.idle_percent = 0;
      source.max_gap = 0;
      source.max_streams = 6;
      source.fault_percent = 20;
      source.long_percent = 2;
      set_traffic(TRAFFIC_MIXED);
      core_cycles(60);

      // one beat per cycle on every slice, with commands and counter reads
      idle_before = idle_slots;
      measuring = 1'b1;
      fork
        core_cycles(2000);
        begin
          send_command(STATE_IPV4_UDP, standard_row(STATE_IPV4_UDP));
          send_command(ROW_A, source.variant_row(1));
          send_command(STATE_VXLAN_UDP, standard_row(STATE_VXLAN_UDP));
          settle();
          probe_new(ROW_A, source.variant_row(0), source.variant_row(1), "first frame after a command under load");
          for (int i = 0; i < 12; i++)
            read_count(i % PARTITIONS, i % COUNTERS, "count under load", value);
        end
      join
      measuring = 1'b0;
      if (idle_slots != idle_before)
        fail($sformatf("workload left %0d ingress slots idle", idle_slots - idle_before));

      drain("workload");
      window = measure_last - measure_first + 1;
      if (measure_first < 0 || window <= 0)
        fail("workload: no beat left the egress");
      else
        $display("FIGURE egress_beats_per_kcycle %0d", (measure_beats * 1000 + window / 2) / window);
      check_counters_exact("workload");
    endtask

    task test_registers();
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      logic [31:0] value;
      logic [31:0] patterns [$];
      logic [11:0] unmapped [$];
      power_up();

      // reset values
      for (int n = 0; n < 4; n++)
        expect_read(DESC_ADDR + 12'(4 * n), 32'h0, "DESC after reset");
      expect_read(CMD_ADDR, 32'h0, "CMD after reset");
      expect_read(STATUS_ADDR, 32'h0, "STATUS after reset");
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < COUNTERS; c++)
          read_count(p, c, "COUNT after reset", value);

      // staging registers, some transfers with idle cycles before them
      patterns = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0001, 32'h8000_0000, 32'h0};
      foreach (patterns[i]) begin
        transfers.delete();
        for (int n = 0; n < 4; n++)
          transfers.push_back(write_op(DESC_ADDR + 12'(4 * n), patterns[i] ^ (32'h1111_1111 * n), i % 2));
        for (int n = 0; n < 4; n++)
          transfers.push_back(read_op(DESC_ADDR + 12'(4 * n), (n == 2) ? 1 : 0));
        ahb_run(transfers, results);
        for (int n = 0; n < 4; n++) begin
          check_okay(results[n], "DESC write");
          check_okay(results[4+n], "DESC read");
          if (results[4+n].data !== (patterns[i] ^ (32'h1111_1111 * n)))
            fail($sformatf("DESC%0d reads %h after writing %h", n, results[4+n].data, patterns[i] ^ (32'h1111_1111 * n)));
        end
      end

      // a write and a read of one register back to back
      transfers.delete();
      transfers.push_back(write_op(DESC_ADDR + 12'h4, 32'h1234_5678));
      transfers.push_back(read_op(DESC_ADDR + 12'h4));
      transfers.push_back(write_op(DESC_ADDR + 12'h4, 32'h8765_4321));
      transfers.push_back(read_op(DESC_ADDR + 12'h4));
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "back-to-back DESC1 access");
      if (results[1].data !== 32'h1234_5678 || results[3].data !== 32'h8765_4321)
        fail($sformatf("reads right after writes gave %h and %h", results[1].data, results[3].data));

      // a command, with STATUS read in the next transfer
      load_standard_table();
      source.row_family[ROW_A] = STATE_IPV4_UDP;
      settle();
      set_traffic(TRAFFIC_MIXED);
      transfers.delete();
      command_ops(transfers, ROW_A, source.variant_row(1));
      transfers.push_back(read_op(STATUS_ADDR));
      source.row_busy[ROW_A] = 1'b1;
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "command and STATUS");
      if (!results[5].data[0])
        fail($sformatf("STATUS %h right after a CMD write has cmd_busy low", results[5].data));
      note_command(ROW_A, source.variant_row(1));
      settle();
      expect_read(CMD_ADDR, {24'h0, ROW_A}, "CMD after a command");
      probe_new(ROW_A, source.variant_row(0), source.variant_row(1), "row written by CMD");

      // writes to STATUS bits other than error have no effect
      bus_write(STATUS_ADDR, 32'hffff_fffb);
      expect_status(32'hffff_ffff, 32'h0, "STATUS after writing ones");

      // traffic, so that the counters hold values
      core_cycles(600);
      drain("register traffic");

      // refused transfers change nothing
      transfers.delete();
      for (int n = 0; n < 4; n++)
        transfers.push_back(write_op(DESC_ADDR + 12'(4 * n), 32'h0bad_0000 + n));
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "DESC write");
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        expect_refused(1'b1, DESC_ADDR + 12'h4, 3'(size), "size");
        expect_refused(1'b0, DESC_ADDR + 12'h4, 3'(size), "size");
        expect_refused(1'b1, CMD_ADDR, 3'(size), "size");
        expect_refused(1'b1, STATUS_ADDR, 3'(size), "size");
        expect_refused(1'b0, STATUS_ADDR, 3'(size), "size");
        expect_refused(1'b0, count_addr(size, 1), 3'(size), "size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_refused(1'b1, DESC_ADDR + 12'(offset), 3'd2, "unaligned");
        expect_refused(1'b0, DESC_ADDR + 12'(4 + offset), 3'd2, "unaligned");
        expect_refused(1'b1, CMD_ADDR + 12'(offset), 3'd2, "unaligned");
        expect_refused(1'b1, STATUS_ADDR + 12'(offset), 3'd2, "unaligned");
        expect_refused(1'b0, count_addr(offset, offset) + 12'(offset), 3'd2, "unaligned");
      end
      unmapped = '{12'h018, 12'h01c, 12'h020, 12'h0f0, 12'h0fc, 12'h200, 12'h204, 12'h400, 12'h800, 12'hffc};
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = COUNTERS; c < 8; c++)
          unmapped.push_back(count_addr(p, c));
      foreach (unmapped[i]) begin
        expect_refused(1'b1, unmapped[i], 3'd2, "unmapped");
        expect_refused(1'b0, unmapped[i], 3'd2, "unmapped");
      end
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < COUNTERS; c++)
          expect_refused(1'b1, count_addr(p, c), 3'd2, "COUNT");

      // refused transfers followed at once by others
      transfers.delete();
      transfers.push_back(write_op(DESC_ADDR, 32'hffff_ffff, 0, 3'd0));
      transfers.push_back(read_op(DESC_ADDR));
      transfers.push_back(read_op(12'h018));
      transfers.push_back(write_op(DESC_ADDR + 12'hc, 32'h0bad_0003));
      transfers.push_back(read_op(count_addr(3, 0)));
      transfers.push_back(write_op(CMD_ADDR + 12'h2, {24'h0, ROW_B}));
      transfers.push_back(read_op(STATUS_ADDR));
      ahb_run(transfers, results);
      check_error(results[0], "byte write");
      check_okay(results[1], "read after an ERROR");
      check_error(results[2], "unmapped read");
      check_okay(results[3], "write after an ERROR");
      check_count(3, 0, results[4], "COUNT read after an ERROR");
      check_error(results[5], "unaligned CMD write");
      check_okay(results[6], "STATUS read after an ERROR");
      if (results[1].data !== 32'h0bad_0000)
        fail($sformatf("DESC0 reads %h after a refused byte write", results[1].data));
      if (results[6].data !== 32'h0)
        fail($sformatf("STATUS %h after a refused CMD write", results[6].data));
      for (int n = 0; n < 4; n++)
        expect_read(DESC_ADDR + 12'(4 * n), 32'h0bad_0000 + n, "DESC after refused writes");
      expect_read(CMD_ADDR, {24'h0, ROW_A}, "CMD after refused writes");
      expect_status(32'hffff_ffff, 32'h0, "STATUS after refused writes");
      check_counters_exact("counters after refused writes");

      // error flag
      source.row_family[ROW_B] = STATE_IPV4_UDP;
      source.row_busy[ROW_B] = 1'b1;
      transfers.delete();
      command_ops(transfers, ROW_B, source.variant_row(2));
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "command before a core reset");
      assert_core_reset();
      wait_status(CORE_RESET, CORE_RESET, "core reset not seen", 6);
      wait_status(ERROR_FLAG, ERROR_FLAG, "core reset during a command", 3);
      release_core_reset(1'b0);
      wait_status(CORE_RESET | BUSY, 0, "core reset did not end");
      bus_write(STATUS_ADDR, 32'h0);
      expect_status(ERROR_FLAG, ERROR_FLAG, "error after writing 0");
      bus_write(STATUS_ADDR, ERROR_FLAG);
      expect_status(32'hffff_ffff, 32'h0, "error after writing 1");
      send_command(ROW_B, source.variant_row(2));
      settle();
      probe_new(ROW_B, source.variant_row(0), source.variant_row(2), "row rewritten after a core reset");

      // fabric reset, with a transfer in its first cycle
      transfers.delete();
      command_ops(transfers, ROW_B, source.variant_row(2));
      ahb_run(transfers, results);
      assert_core_reset();
      wait_status(ERROR_FLAG, ERROR_FLAG, "second core reset during a command", 9);
      release_core_reset(1'b0);
      wait_status(CORE_RESET | BUSY, 0, "core reset did not end");
      pulse_fabric_reset(2);
      transfers.delete();
      transfers.push_back(write_op(DESC_ADDR + 12'h8, 32'hc0de_0002));
      transfers.push_back(read_op(DESC_ADDR));
      transfers.push_back(read_op(DESC_ADDR + 12'h8));
      ahb_run(transfers, results, 1'b1);
      check_okay(results[0], "write in the first cycle after a fabric reset");
      check_okay(results[1], "DESC0 read after a fabric reset");
      check_okay(results[2], "DESC2 read after a fabric reset");
      if (results[1].data !== 32'h0)
        fail($sformatf("DESC0 reads %h after a fabric reset", results[1].data));
      if (results[2].data !== 32'hc0de_0002)
        fail($sformatf("write in the first cycle after a fabric reset was lost, DESC2 reads %h", results[2].data));
      expect_read(DESC_ADDR + 12'h4, 32'h0, "DESC1 after a fabric reset");
      expect_read(DESC_ADDR + 12'hc, 32'h0, "DESC3 after a fabric reset");
      expect_read(CMD_ADDR, 32'h0, "CMD after a fabric reset");
      expect_status(32'hffff_ffff, 32'h0, "STATUS after a fabric reset");

      pulse_fabric_reset(1);
      transfers.delete();
      transfers.push_back(read_op(DESC_ADDR + 12'h8));
      ahb_run(transfers, results, 1'b1);
      check_okay(results[0], "read in the first cycle after a fabric reset");
      if (results[0].data !== 32'h0)
        fail($sformatf("DESC2 reads %h in the first cycle after a fabric reset", results[0].data));
      check_counters_exact("counters after resets");
    endtask

    task test_broadcast();
      ahb_op_t transfers [$];
      ahb_op_t desc_write [$];
      ahb_result_t results [$];
      ahb_result_t desc_results [$];
      longint probes_done;
      logic [PARTITIONS-1:0] running;
      power_up();
      load_standard_table();
      load_test_rows(ROW_A, 6);
      load_test_rows(ROW_TWIN_LOW, 1);
      load_test_rows(ROW_TWIN_HIGH, 1);
      settle();
      set_traffic(TRAFFIC_MIXED);
      core_cycles(200);

      // back-to-back commands, the first two to one row
      transfers.delete();
      command_ops(transfers, ROW_E, source.variant_row(1));
      command_ops(transfers, ROW_E, source.variant_row(3));
      command_ops(transfers, ROW_F, source.variant_row(2));
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "back-to-back commands");
      if (results[5].waits == 0 || results[10].waits == 0)
        fail("DESC write right after a CMD write got no wait states");
      note_command(ROW_E, source.variant_row(1));
      note_command(ROW_E, source.variant_row(3));
      note_command(ROW_F, source.variant_row(2));
      settle();
      probe_new(ROW_E, source.variant_row(1), source.variant_row(3), "second of two commands to one row");
      probe_new(ROW_F, source.variant_row(0), source.variant_row(2), "third of three back-to-back commands");

      // one-beat packets on every slice keep each partition's write held
      one_beat_states();
      set_traffic(TRAFFIC_SINGLE);
      core_cycles(40);
      transfers.delete();
      command_ops(transfers, ROW_A, source.variant_row(1));
      transfers.push_back(read_op(STATUS_ADDR));
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "command under one-beat traffic");
      if (!results[5].data[0])
        fail($sformatf("STATUS %h right after a CMD write has cmd_busy low", results[5].data));
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "write not held under one-beat traffic");
      commit_row(ROW_A, source.variant_row(1));

      // the next broadcast waits for the held writes
      send_command(ROW_B, source.variant_row(2));
      forget_pending(ROW_B);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "broadcast not stalled by held writes");

      // cmd_busy is low, so a command during that broadcast ends without wait states
      transfers.delete();
      command_ops(transfers, ROW_C, source.variant_row(3));
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "command during a broadcast");
      if (results[4].waits != 0)
        fail($sformatf("CMD write during a broadcast got %0d wait states with cmd_busy low", results[4].waits));
      expect_status(BUSY | HELD, BUSY | held_bits('1), "command waiting behind a broadcast");

      // a DESC write waits until the core takes the waiting command
      probes_done = NEVER;
      fork
        begin
          desc_write.push_back(write_op(DESC_ADDR, 32'hdead_beef));
          ahb_run(desc_write, desc_results);
        end
        begin
          core_cycles(60);
          probe_new(ROW_A, source.variant_row(0), source.variant_row(1), "first frame after a held command");
          probes_done = core_edge;
        end
      join
      check_okay(desc_results[0], "DESC write while a command waits");
      if (desc_results[0].waits < 20 || desc_results[0].last_edge < probes_done - 2 * LATENCY)
        fail($sformatf("DESC write ended at edge %0d after %0d wait states, before the broadcast could end",
                       desc_results[0].last_edge, desc_results[0].waits));

      // B reached every partition, and C waits for the held B
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "third broadcast not stalled");
      commit_row(ROW_B, source.variant_row(2));
      probe_new(ROW_B, source.variant_row(0), source.variant_row(2), "first frame after the stalled broadcast");
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "third write not held");
      commit_row(ROW_C, source.variant_row(3));
      probe_new(ROW_C, source.variant_row(0), source.variant_row(3), "command taken while a DESC write waited");
      wait_status(BUSY | HELD, 0, "third broadcast did not end with its held writes", 20);
      expect_read(DESC_ADDR, 32'hdead_beef, "DESC0 written while a command waited");

      // held bits clear as each slice goes idle
      send_command(ROW_D, source.variant_row(1));
      forget_pending(ROW_D);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "fourth write not held");
      commit_row(ROW_D, source.variant_row(1));
      running = '1;
      for (int p = 0; p < PARTITIONS; p++) begin
        source.traffic_mode[p] = TRAFFIC_OFF;
        running[p] = 1'b0;
        wait_status(HELD, held_bits(running), $sformatf("held bit of partition %0d", p), 20);
      end
      expect_status(BUSY, 0, "broadcast busy after the last held write");
      probe_new(ROW_D, source.variant_row(0), source.variant_row(1), "first frame after a drained write");

      // a held write meets a frame of the row one bit 5 away, then one of its own row
      set_traffic(TRAFFIC_SINGLE);
      core_cycles(40);
      send_command(ROW_TWIN_HIGH, source.variant_row(1));
      forget_pending(ROW_TWIN_HIGH);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "write to the upper twin row not held");
      commit_row(ROW_TWIN_HIGH, source.variant_row(1));
      probe_new(ROW_TWIN_LOW, source.variant_row(0), source.variant_row(1), "lower twin row during a held write");
      expect_status(HELD, held_bits('1), "held write after a frame of the lower twin row");
      probe_new(ROW_TWIN_HIGH, source.variant_row(0), source.variant_row(1), "held write met by its row");
      wait_status(HELD, 0, "held writes drained by frames of their row", 20);

      all_standard_states();
      set_traffic(TRAFFIC_MIXED);
      core_cycles(300);
      drain("broadcast");
      check_counters_exact("broadcast");
    endtask

    function logic [127:0] next_content(logic [7:0] row);
      return (source.table_rows[row] == source.variant_row(1)) ? source.variant_row(3) : source.variant_row(1);
    endfunction

    // partition 3 still holds an earlier write, so the broadcast of the next command waits on its cfg_ack
    // while a fabric reset cuts the slave's request, and a new command follows in the first cycle after it
    task held_broadcast_reset(int delay);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      logic [127:0] hold_old;
      logic [127:0] hold_new;
      logic [127:0] early_old;
      logic [127:0] early_new;
      logic [127:0] late_old;
      logic [127:0] late_new;
      logic [31:0] status;
      string what;
      int holder;
      holder = 3;
      what = $sformatf("fabric reset %0d cycles into a broadcast held by partition %0d", delay, holder);
      hold_old = source.table_rows[ROW_HOLD];
      hold_new = next_content(ROW_HOLD);
      early_old = source.table_rows[ROW_EARLY];
      early_new = next_content(ROW_EARLY);
      late_old = source.table_rows[ROW_LATE];
      late_new = next_content(ROW_LATE);

      // a write held by the one-beat packets of partition 3 alone
      source.traffic_mode[holder] = TRAFFIC_SINGLE;
      core_cycles(40);
      send_command(ROW_HOLD, hold_new);
      forget_pending(ROW_HOLD);
      wait_status(CMD_BUSY | HELD, held_bits(8'(1 << holder)), {what, ": write not held in one partition"});
      expect_status(BUSY | HELD, BCAST_BUSY | held_bits(8'(1 << holder)), {what, ": write held"});
      commit_row(ROW_HOLD, hold_new);

      // a command that waits for partition 3, then the reset
      transfers.delete();
      command_ops(transfers, ROW_EARLY, early_new);
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], {what, ": waiting command"});
      fabric_cycles(delay);
      pulse_fabric_reset(1);

      // STATUS and the next command from the first cycle
      transfers.delete();
      transfers.push_back(read_op(STATUS_ADDR));
      command_ops(transfers, ROW_LATE, late_new);
      transfers.push_back(read_op(STATUS_ADDR));
      ahb_run(transfers, results, 1'b1);
      foreach (results[i])
        check_okay(results[i], {what, ": STATUS and the next command"});
      if (results[0].data !== CMD_BUSY)
        fail($sformatf("%s: STATUS %h in the first cycle after the reset", what, results[0].data));
      if (results[1].waits == 0)
        fail($sformatf("%s: DESC0 write in the first cycles after the reset without wait states", what));
      if ((results[6].data & (BUSY | ERROR_FLAG | held_bits(8'(1 << holder)))) != (BUSY | held_bits(8'(1 << holder))))
        fail($sformatf("%s: STATUS %h after the next command", what, results[6].data));

      // the waiting command reached every partition but 3, and the next one none
      for (int p = 0; p < PARTITIONS; p++)
        if (p != holder)
          models[p].write_row(ROW_EARLY, early_new);
      probe_new(ROW_EARLY, early_old, early_new, {what, ": waiting command"});
      probe_new(ROW_LATE, late_old, late_new, {what, ": next command while the other waits"});
      read_status(status);
      if ((status & (BUSY | ERROR_FLAG | held_bits(8'(1 << holder)))) != (BUSY | held_bits(8'(1 << holder))))
        fail($sformatf("%s: STATUS %h while the command waits", what, status));

      // partition 3 writes its held row once its traffic changes, then takes the waiting command, and the next follows
      source.traffic_mode[holder] = TRAFFIC_MIXED;
      wait_status(BUSY | HELD | ERROR_FLAG, 0, {what, ": commands did not finish"});
      expect_read(CMD_ADDR, {24'h0, ROW_LATE}, {what, ": CMD"});
      commit_row(ROW_EARLY, early_new);
      commit_row(ROW_LATE, late_new);
      probe_new(ROW_HOLD, hold_old, hold_new, {what, ": held write"});
      probe_new(ROW_EARLY, early_old, early_new, {what, ": waiting command"});
      probe_new(ROW_LATE, late_old, late_new, {what, ": next command"});
    endtask

    task test_fabric_reset();
      ahb_op_t transfers [$];
      ahb_op_t reads [$];
      ahb_result_t results [$];
      ahb_result_t first [$];
      int other;
      int start;
      int done;
      power_up();
      load_standard_table();
      load_test_rows(ROW_A, 4);
      load_test_rows(ROW_SWEEP, 8);
      load_test_rows(ROW_AFTER, 8);
      settle();
      set_traffic(TRAFFIC_MIXED);
      core_cycles(200);

      // a broadcast held up by one-beat traffic, and a command waiting behind it
      one_beat_states();
      set_traffic(TRAFFIC_SINGLE);
      core_cycles(40);
      send_command(ROW_A, source.variant_row(1));
      forget_pending(ROW_A);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "write not held");
      commit_row(ROW_A, source.variant_row(1));
      send_command(ROW_B, source.variant_row(1));
      forget_pending(ROW_B);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "broadcast not stalled");
      send_command(ROW_C, source.variant_row(1));
      forget_pending(ROW_C);
      expect_status(BUSY, BUSY, "command waiting behind a broadcast");

      // fabric reset alone, then a CMD write and a STATUS read from its first cycle
      pulse_fabric_reset(3);
      fork
        begin
          transfers.delete();
          transfers.push_back(write_op(CMD_ADDR, {24'h0, ROW_D}));
          transfers.push_back(read_op(STATUS_ADDR));
          ahb_run(transfers, first, 1'b1);
        end
        begin
          core_cycles(80);
          probe_new(ROW_A, source.variant_row(0), source.variant_row(1), "held write across a fabric reset");
          all_standard_states();
          set_traffic(TRAFFIC_MIXED);
        end
      join
      check_okay(first[0], "CMD write in the first cycle after a fabric reset");
      check_okay(first[1], "STATUS read after it");
      if ((first[1].data & (CMD_BUSY | ERROR_FLAG)) != CMD_BUSY)
        fail($sformatf("STATUS %h after the first command following a fabric reset", first[1].data));
      settle();
      for (int n = 0; n < 4; n++)
        expect_read(DESC_ADDR + 12'(4 * n), 32'h0, "DESC after a fabric reset");
      expect_read(CMD_ADDR, {24'h0, ROW_D}, "CMD after the first command");
      commit_row(ROW_B, source.variant_row(1));
      probe_new(ROW_B, source.variant_row(0), source.variant_row(1), "broadcast running at a fabric reset");
      probe_uniform(ROW_C, source.variant_row(0), source.variant_row(1), "command waiting at a fabric reset");
      commit_row(ROW_D, 128'h0);
      probe_new(ROW_D, source.variant_row(0), 128'h0, "command in the first cycle after a fabric reset");

      // reset swept across the command handshake
      for (int k = 0; k < 8; k++) begin
        send_command(ROW_SWEEP + 8'(k), source.variant_row(1));
        forget_pending(ROW_SWEEP + 8'(k));
        source.row_busy[ROW_AFTER + 8'(k)] = 1'b1;
        fabric_cycles(k);
        pulse_fabric_reset(2);
        transfers.delete();
        transfers.push_back(write_op(CMD_ADDR, {24'h0, ROW_AFTER + 8'(k)}));
        transfers.push_back(read_op(STATUS_ADDR));
        ahb_run(transfers, results, 1'b1);
        check_okay(results[0], $sformatf("CMD write after a fabric reset %0d cycles into a command", k));
        check_okay(results[1], "STATUS read after it");
        if (!results[1].data[0])
          fail($sformatf("STATUS %h right after a CMD write has cmd_busy low", results[1].data));
        note_command(ROW_AFTER + 8'(k), 128'h0);
        settle();
        probe_uniform(ROW_SWEEP + 8'(k), source.variant_row(0), source.variant_row(1),
                      $sformatf("command cut by a fabric reset after %0d cycles", k));
        probe_new(ROW_AFTER + 8'(k), source.variant_row(0), 128'h0, $sformatf("command after a fabric reset, sweep %0d", k));
      end

      // a broadcast held up by one partition, the reset swept over its first cycles
      load_test_rows(ROW_HOLD, 3);
      settle();
      one_beat_states();
      for (int k = 0; k < 8; k++)
        held_broadcast_reset(k);
      all_standard_states();

      // fabric reset during counter reads, with partition 7 stopped so that its counters stand still
      source.traffic_mode[7] = TRAFFIC_DRAIN;
      for (int i = 0; i < 20000 && (source.streams[7].size() > 0 || expected[7].size() > 0); i++)
        @(negedge core_clk);
      source.traffic_mode[7] = TRAFFIC_OFF;
      core_cycles(STAT_DELAY + 8);
      for (int k = 0; k < 4; k++) begin
        other = 1;
        for (int c = 1; c < COUNTERS; c++)
          if (predicted[7][c] != predicted[1][0])
            other = c;
        start = bus_wait_count;
        done = bus_done_count;
        fork
          begin
            reads.delete();
            reads.push_back(read_op(count_addr(1, 0)));
            ahb_run(reads, results);
          end
          begin
            wait (bus_wait_count > start || bus_done_count > done);
            fabric_cycles(k);
            pulse_fabric_reset(2);
            transfers.delete();
            transfers.push_back(read_op(count_addr(7, other)));
            transfers.push_back(read_op(count_addr(1, 0)));
            ahb_run(transfers, first, 1'b1);
          end
        join
        check_count(7, other, first[0], $sformatf("first read after a fabric reset, %0d cycles into a read", k));
        if (first[0].data !== predicted[7][other])
          fail($sformatf("COUNT 7.%0d reads %0d after a fabric reset, expected %0d", other, first[0].data,
                         predicted[7][other]));
        check_count(1, 0, first[1], "second read after a fabric reset");
      end

      all_standard_states();
      set_traffic(TRAFFIC_MIXED);
      core_cycles(200);
      drain("fabric reset");
      check_counters_exact("fabric reset");
    endtask

    task refused_while_in_reset(string what);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      wait_status(CORE_RESET, CORE_RESET, {what, ": core reset not seen"}, 6);
      transfers.push_back(write_op(CMD_ADDR, {24'h0, ROW_C}));
      transfers.push_back(read_op(count_addr(0, 0)));
      transfers.push_back(read_op(count_addr(PARTITIONS - 1, COUNTERS - 1)));
      transfers.push_back(read_op(CMD_ADDR));
      transfers.push_back(write_op(DESC_ADDR + 12'h4, 32'h5eed_0001));
      transfers.push_back(read_op(DESC_ADDR + 12'h4));
      ahb_run(transfers, results);
      check_error(results[0], {what, ": CMD write in core reset"});
      check_error(results[1], {what, ": COUNT read in core reset"});
      check_error(results[2], {what, ": COUNT read in core reset"});
      check_okay(results[3], {what, ": CMD read in core reset"});
      check_okay(results[4], {what, ": DESC write in core reset"});
      check_okay(results[5], {what, ": DESC read in core reset"});
      if (results[5].data !== 32'h5eed_0001)
        fail($sformatf("%s: DESC1 reads %h", what, results[5].data));
    endtask

    // time from the next fabric rise to the core rise after it, within one core period
    function realtime fabric_phase(realtime fabric_rise);
      realtime phase;
      phase = core_rise - fabric_rise;
      while (phase < 0.0)
        phase += core_period;
      while (phase >= core_period)
        phase -= core_period;
      return phase;
    endfunction

    // A COUNT read whose wait states meet a core reset ends with ERROR, or with OKAY and the count from before
    // the reset when the acknowledge reached the slave first. Each trial makes two reads back to back, the second
    // waiting for the first one's acknowledge to fall. The trials start at eight phases of the fabric clock
    // against the core clock and the reset falls at 64 delays after the first address phase, so that both
    // outcomes occur.
    task count_read_resets();
      localparam int PHASES = 8;
      localparam int TRIALS = 64;
      localparam real DELAY_STEP = 0.156;
      localparam real EDGE_CLEARANCE = 0.015;
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      directed_t entry;
      realtime phase;
      longint fall_edge;
      longint release_edge;
      logic [31:0] counted;
      int unsigned base;
      int bin;
      int orphans;
      int refused [PHASES];
      int returned [PHASES];
      int after [PHASES];
      int refused_total;
      int returned_total;
      int after_total;
      string what;
      foreach (refused[k]) begin
        refused[k] = 0;
        returned[k] = 0;
        after[k] = 0;
      end
      drain("before the counter reads that meet a core reset");
      entry.has_alternative = 1'b0;
      entry.alternative_row = '0;
      entry.tag = 0;
      for (int trial = 0; trial < TRIALS; trial++) begin
        bin = trial % PHASES;

        // orphans with EOP count drops in partition 2, whose counters then stand still
        base = predicted[2][0];
        orphans = 1 + trial % 5;
        repeat (orphans) begin
          entry.beat = source.junk_beat();
          entry.beat.valid = 1'b1;
          entry.beat.sop = 1'b0;
          entry.beat.eop = 1'b1;
          directed[2].push_back(entry);
        end
        for (int i = 0; i < 200 && !egress_empty(); i++)
          @(negedge core_clk);
        core_cycles(STAT_DELAY + 4);
        counted = predicted[2][0];
        if (counted != base + orphans)
          fail($sformatf("COUNT reads %0d: %0d drops counted before them, %0d orphans sent", trial, counted - base,
                         orphans));

        // the first address phase waits for its phase bin, then the reset falls clear of any core edge
        do
          @(negedge fabric_clk);
        while ($rtoi(fabric_phase($realtime + FABRIC_PERIOD / 2.0) / core_period * PHASES) != bin);
        transfers.delete();
        transfers.push_back(read_op(count_addr(2, 0)));
        transfers.push_back(read_op(count_addr(2, 0)));
        fork
          ahb_run(transfers, results, 1'b1);
          begin
            #(FABRIC_PERIOD / 2.0 + DELAY_STEP * trial);
            phase = fabric_phase($realtime);
            if (phase < EDGE_CLEARANCE || phase > core_period - EDGE_CLEARANCE)
              #(2 * EDGE_CLEARANCE);
            core_rst_n_request = 1'b0;
            fall_edge = core_edge;
            forget_core_state();
            fabric_cycles(5);
            release_core_reset(1'b0);
            release_edge = core_edge;
          end
        join

        // the allowed outcomes of each read
        foreach (results[i]) begin
          what = $sformatf("COUNT read %0d.%0d that met a core reset", trial, i);
          if (!results[i].done) begin
            fail({what, ": transfer never ended"});
          end else if (results[i].last_edge < fall_edge) begin
            after[bin]++;
            if (results[i].error || results[i].data !== counted)
              fail($sformatf("%s: ended before the reset with %s data %0d, expected OKAY and %0d", what,
                             results[i].error ? "ERROR" : "OKAY", results[i].data, counted));
          end else if (results[i].error) begin
            refused[bin]++;
          end else begin
            returned[bin]++;
            if (results[i].data !== counted)
              fail($sformatf("%s: OKAY with %0d, the count before the reset was %0d", what, results[i].data,
                             counted));
            if (results[i].last_edge > release_edge)
              fail($sformatf("%s: OKAY only after the reset was released", what));
          end
        end
        wait_status(CORE_RESET, 0, $sformatf("COUNT reads %0d: core reset did not end", trial));
        expect_status(ERROR_FLAG, 0, $sformatf("COUNT reads %0d: error flag with no command running", trial));
      end

      refused_total = 0;
      returned_total = 0;
      after_total = 0;
      for (int k = 0; k < PHASES; k++) begin
        $display("count reads at a core reset, phase %0d/%0d of the core period: %0d ERROR, %0d OKAY, %0d ended before the reset",
                 k, PHASES, refused[k], returned[k], after[k]);
        refused_total += refused[k];
        returned_total += returned[k];
        after_total += after[k];
      end
      $display("count reads at a core reset: %0d reads, %0d ERROR, %0d OKAY, %0d ended before the reset",
               2 * TRIALS, refused_total, returned_total, after_total);
      if (refused_total == 0 || returned_total == 0)
        fail("the counter reads that met a core reset did not end both ways");
    endtask

    task test_core_reset();
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      logic [31:0] value;
      logic [31:0] cmd_before;
      logic [127:0] staged;
      logic [127:0] row_old;
      logic [127:0] row_new;
      logic [127:0] other_old;
      int done;
      bit refused;
      power_up();
      load_standard_table();
      load_test_rows(ROW_A, 6);
      settle();
      set_traffic(TRAFFIC_MIXED);
      core_cycles(300);

      // mid-traffic, with nothing else running
      wait_status(BUSY, 0, "idle before a core reset");
      bus_read(CMD_ADDR, cmd_before);
      staged = source.variant_row(2);
      transfers.delete();
      for (int n = 0; n < 4; n++)
        transfers.push_back(write_op(DESC_ADDR + 12'(4 * n), staged[32*n +: 32]));
      ahb_run(transfers, results);
      assert_core_reset();
      refused_while_in_reset("mid-traffic");
      expect_status(ERROR_FLAG, 0, "core reset with no command running");
      expect_read(CMD_ADDR, cmd_before, "CMD after a refused write");
      staged = source.variant_row(1);
      transfers.delete();
      for (int n = 0; n < 4; n++)
        transfers.push_back(write_op(DESC_ADDR + 12'(4 * n), staged[32*n +: 32]));
      ahb_run(transfers, results);
      source.row_busy[ROW_B] = 1'b1;
      core_cycles(40);

      // a CMD write in the first fabric cycle after the release is either refused or carried out
      release_core_reset();
      @(negedge fabric_clk);
      transfers.delete();
      transfers.push_back(write_op(CMD_ADDR, {24'h0, ROW_B}));
      ahb_run(transfers, results, 1'b1);
      if (!results[0].done)
        fail("CMD write right after a core reset never ended");
      refused = results[0].error;
      wait_status(CORE_RESET, 0, "core reset did not end");
      expect_status(ERROR_FLAG, 0, "error after a core reset with no command running");
      if (refused)
        send_command(ROW_B, source.variant_row(1));
      else
        note_command(ROW_B, source.variant_row(1));
      settle();
      probe_new(ROW_B, source.variant_row(0), source.variant_row(1), "command right after a core reset");
      probe_new(ROW_C, source.variant_row(0), source.variant_row(2), "command refused in core reset");
      core_cycles(300);

      // during a broadcast held up by one-beat traffic, with half the slices drained first
      one_beat_states();
      set_traffic(TRAFFIC_SINGLE);
      core_cycles(40);
      send_command(ROW_A, source.variant_row(1));
      forget_pending(ROW_A);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "write not held");
      for (int p = 0; p < PARTITIONS / 2; p++)
        idle_slot(p);
      wait_status(HELD, held_bits(upper_half()), "held writes of the idle slices");
      for (int p = 0; p < PARTITIONS / 2; p++)
        models[p].write_row(ROW_A, source.variant_row(1));
      send_command(ROW_B, source.variant_row(2));
      forget_pending(ROW_B);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "broadcast not stalled");
      assert_core_reset();
      refused_while_in_reset("broadcast");
      expect_status(ERROR_FLAG, ERROR_FLAG, "core reset during a broadcast");
      core_cycles(20);
      all_standard_states();
      set_traffic(TRAFFIC_MIXED);
      release_core_reset();
      wait_status(CORE_RESET, 0, "core reset did not end");
      bus_write(STATUS_ADDR, 32'hffff_fffb);
      expect_status(ERROR_FLAG, ERROR_FLAG, "error is sticky");
      bus_write(STATUS_ADDR, ERROR_FLAG);
      expect_status(ERROR_FLAG | BUSY, 0, "error cleared by writing 1");

      // a held write is lost with the reset, a written one stays
      probe_new(ROW_A, source.variant_row(0), source.variant_row(1), "held and written rows across a core reset");
      probe_each(ROW_B, source.variant_row(1), source.variant_row(2), "broadcast cut by a core reset");
      send_command(ROW_A, source.variant_row(1));
      send_command(ROW_B, source.variant_row(2));
      settle();
      probe_new(ROW_A, source.variant_row(0), source.variant_row(1), "row rewritten after a core reset");
      probe_new(ROW_B, source.variant_row(1), source.variant_row(2), "row rewritten after a core reset");
      core_cycles(200);

      // the command has ended but partition 5 still holds its write, which a core reset then loses
      one_beat_states();
      source.traffic_mode[5] = TRAFFIC_SINGLE;
      core_cycles(40);
      send_command(ROW_D, source.variant_row(1));
      forget_pending(ROW_D);
      wait_status(CMD_BUSY | HELD, held_bits(8'b0010_0000), "write held in partition 5 alone");
      for (int i = 0; i < 8; i++)
        expect_status(BUSY | HELD, BCAST_BUSY | held_bits(8'b0010_0000), "write still held in partition 5");
      for (int p = 0; p < PARTITIONS; p++)
        if (p != 5)
          models[p].write_row(ROW_D, source.variant_row(1));
      assert_core_reset();
      wait_status(CORE_RESET, CORE_RESET, "core reset not seen", 6);
      expect_status(ERROR_FLAG, ERROR_FLAG, "core reset while partition 5 held a write");
      core_cycles(20);
      all_standard_states();
      set_traffic(TRAFFIC_MIXED);
      release_core_reset();
      wait_status(CORE_RESET, 0, "core reset did not end");
      expect_status(ERROR_FLAG | BUSY | HELD, ERROR_FLAG, "core reset that lost a held write");
      bus_write(STATUS_ADDR, ERROR_FLAG);
      probe_new(ROW_D, source.variant_row(0), source.variant_row(1), "held write lost by a core reset");
      send_command(ROW_D, source.variant_row(1));
      settle();
      probe_new(ROW_D, source.variant_row(0), source.variant_row(1), "lost write sent again");
      core_cycles(200);

      // a command launched just before the reset is dropped
      transfers.delete();
      command_ops(transfers, ROW_C, source.variant_row(3));
      source.row_busy[ROW_C] = 1'b1;
      ahb_run(transfers, results);
      foreach (results[i])
        check_okay(results[i], "command before a core reset");
      assert_core_reset();
      wait_status(CORE_RESET | ERROR_FLAG, CORE_RESET | ERROR_FLAG, "core reset during a command", 6);
      core_cycles(20);
      release_core_reset();
      wait_status(CORE_RESET, 0, "core reset did not end");
      wait_status(BUSY, 0, "dropped command still busy", 10);
      expect_status(ERROR_FLAG, ERROR_FLAG, "core reset during a command");
      bus_write(STATUS_ADDR, ERROR_FLAG);
      probe_new(ROW_C, source.variant_row(3), source.variant_row(0), "command dropped by a core reset");
      core_cycles(200);

      // a CMD write held while the command before it is in progress, met by a core reset
      row_old = source.table_rows[ROW_C];
      row_new = next_content(ROW_C);
      other_old = source.table_rows[ROW_D];
      transfers.delete();
      command_ops(transfers, ROW_C, row_new);
      transfers.push_back(write_op(CMD_ADDR, {24'h0, ROW_D}));
      source.row_busy[ROW_C] = 1'b1;
      done = bus_done_count;
      fork
        ahb_run(transfers, results);
        begin
          wait (bus_done_count >= done + 5);
          assert_core_reset();
        end
      join
      foreach (results[i])
        if (i < 5)
          check_okay(results[i], "command before a held CMD write");
      check_error(results[5], "CMD write held when a core reset came");
      if (results[5].waits < 2)
        fail($sformatf("CMD write behind a running command held for %0d cycles", results[5].waits));
      wait_status(CORE_RESET | ERROR_FLAG, CORE_RESET | ERROR_FLAG, "core reset during a held CMD write", 6);
      core_cycles(20);
      release_core_reset();
      wait_status(CORE_RESET, 0, "core reset did not end");
      wait_status(BUSY, 0, "command cut by a core reset still busy", 10);
      bus_write(STATUS_ADDR, ERROR_FLAG);
      expect_read(CMD_ADDR, {24'h0, ROW_C}, "CMD after a refused CMD write");
      probe_each(ROW_C, row_old, row_new, "command cut by a core reset");
      probe_new(ROW_D, other_old, next_content(ROW_D), "row of a refused CMD write");
      send_command(ROW_C, row_new);
      settle();
      probe_new(ROW_C, row_old, row_new, "row written again after a core reset");
      core_cycles(200);

      // a broadcast stalled by held writes, cut by a core reset one fabric cycle into a fabric reset
      row_old = source.table_rows[ROW_E];
      row_new = next_content(ROW_E);
      other_old = source.table_rows[ROW_F];
      one_beat_states();
      set_traffic(TRAFFIC_SINGLE);
      core_cycles(40);
      send_command(ROW_F, next_content(ROW_F));
      forget_pending(ROW_F);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "writes not held before both resets");
      send_command(ROW_E, row_new);
      forget_pending(ROW_E);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "broadcast not stalled before both resets");
      overlapping_resets(3, 1, 7);
      expect_error_after_resets("core reset during a fabric reset and a broadcast");
      probe_each(ROW_F, other_old, next_content(ROW_F), "held write cut by both resets");
      probe_each(ROW_E, row_old, row_new, "broadcast cut by both resets");
      send_command(ROW_E, row_new);
      send_command(ROW_F, next_content(ROW_F));
      settle();
      probe_new(ROW_E, row_old, row_new, "row written again after both resets");
      core_cycles(200);

      // the command has ended but partition 2 holds its write when both resets come, so it keeps the old row
      row_old = source.table_rows[ROW_E];
      row_new = next_content(ROW_E);
      one_beat_states();
      source.traffic_mode[2] = TRAFFIC_SINGLE;
      core_cycles(40);
      send_command(ROW_E, row_new);
      forget_pending(ROW_E);
      wait_status(CMD_BUSY | HELD, held_bits(8'b0000_0100), "write held in partition 2 alone");
      for (int p = 0; p < PARTITIONS; p++)
        if (p != 2)
          models[p].write_row(ROW_E, row_new);
      overlapping_resets(3, 1, 6);
      expect_error_after_resets("core reset during a fabric reset while partition 2 held a write");
      probe_new(ROW_E, row_old, row_new, "held write lost by both resets");
      send_command(ROW_E, row_new);
      settle();
      core_cycles(200);

      // a core reset that enters and ends while the fabric side is in reset
      row_old = source.table_rows[ROW_F];
      row_new = next_content(ROW_F);
      one_beat_states();
      set_traffic(TRAFFIC_SINGLE);
      core_cycles(40);
      send_command(ROW_F, row_new);
      forget_pending(ROW_F);
      wait_status(BUSY | HELD, BCAST_BUSY | held_bits('1), "writes not held before a core reset inside a fabric reset");
      overlapping_resets(16, 3, 6);
      expect_error_after_resets("core reset inside a fabric reset");
      probe_each(ROW_F, row_old, row_new, "held writes cut by a core reset inside a fabric reset");
      send_command(ROW_F, row_new);
      settle();
      probe_new(ROW_F, row_old, row_new, "row written again after a core reset inside a fabric reset");
      core_cycles(200);
      set_traffic(TRAFFIC_OFF);
      core_cycles(20);
      cut_broadcast_sweep();
      set_traffic(TRAFFIC_MIXED);
      core_cycles(200);

      // during a counter read, then a counter read in reset
      count_read_resets();
      assert_core_reset();
      refused_while_in_reset("counter read");
      expect_status(ERROR_FLAG, 0, "core reset after the counter reads");
      core_cycles(20);
      set_traffic(TRAFFIC_MIXED);
      release_core_reset();
      wait_status(CORE_RESET, 0, "core reset did not end");
      read_count(2, 0, "first counter read after a core reset", value);
      core_cycles(300);
      drain("core reset");
      check_counters_exact("core reset");
    endtask

    task test_counters();
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      int p;
      int c;
      power_up();
      load_standard_table();
      settle();
      source.fault_percent = 60;
      source.idle_percent = 5;
      source.max_streams = 6;
      set_traffic(TRAFFIC_MIXED);
      core_cycles(100);

      // reads while counting, single and back to back
      for (int i = 0; i < 3 * PARTITIONS * COUNTERS / 2; i++) begin
        p = $urandom_range(PARTITIONS - 1);
        c = $urandom_range(COUNTERS - 1);
        transfers.delete();
        transfers.push_back(read_op(count_addr(p, c), $urandom_range(2)));
        if (i % 3 == 0) begin
          transfers.push_back(read_op(count_addr(p, c)));
          transfers.push_back(read_op(count_addr((p + 1) % PARTITIONS, c)));
        end
        ahb_run(transfers, results);
        check_count(p, c, results[0], "count while counting");
        if (i % 3 == 0) begin
          check_count(p, c, results[1], "second read of a counter");
          check_count((p + 1) % PARTITIONS, c, results[2], "read of the next partition");
          if (results[1].data < results[0].data)
            fail($sformatf("COUNT %0d.%0d went back from %0d to %0d", p, c, results[0].data, results[1].data));
        end
      end

      drain("counters");
      check_counters_exact("counters");
    endtask

    task test_random(int seed);
      ahb_op_t transfers [$];
      ahb_result_t results [$];
      logic [31:0] value;
      logic [7:0] row;
      logic [127:0] data;
      logic [127:0] old_content;
      logic [7:0] random_rows [$];
      int p;
      power_up();
      load_standard_table();
      load_test_rows(ROW_A, 2);
      for (int i = 0; i < 4; i++) begin
        row = ROW_RANDOM + 8'(i);
        source.row_family[row] = 8'h00;
        random_rows.push_back(row);
        send_command(row, source.random_row());
      end
      settle();
      foreach (random_rows[i])
        source.traffic_states.push_back(random_rows[i]);
      source.traffic_states.push_back(ROW_A);
      source.traffic_states.push_back(ROW_B);

      source.idle_percent = $urandom_range(30);
      source.max_gap = $urandom_range(6);
      source.max_streams = $urandom_range(1, 8);
      source.fault_percent = $urandom_range(10, 60);
      source.orphan_percent = $urandom_range(5);
      source.reopen_percent = $urandom_range(3);
      source.long_percent = $urandom_range(5);
      for (p = 0; p < PARTITIONS; p++)
        source.traffic_mode[p] = ($urandom_range(7) == 0) ? TRAFFIC_OFF : TRAFFIC_MIXED;
      source.oversize_next[$urandom_range(PARTITIONS - 1)] = 1'b1;
      $display("random: seed %0d idle %0d gap %0d streams %0d faults %0d orphans %0d reopen %0d long %0d",
               seed, source.idle_percent, source.max_gap, source.max_streams, source.fault_percent, source.orphan_percent, source.reopen_percent, source.long_percent);

      for (int step = 0; step < 30; step++) begin
        case ($urandom_range(7))
          0: begin
            row = source.traffic_states[$urandom_range(source.traffic_states.size() - 1)];
            send_command(row, source.table_rows[row]);
          end
          1: begin
            row = random_rows[$urandom_range(random_rows.size() - 1)];
            old_content = source.table_rows[row];
            data = source.random_row();
            send_command(row, data);
            settle();
            probe_new(row, old_content, data, "first frame after a random command");
          end
          2: read_count($urandom_range(PARTITIONS - 1), $urandom_range(COUNTERS - 1), "random count", value);
          3: begin
            transfers.delete();
            for (int n = 0; n < 3; n++)
              transfers.push_back(read_op(DESC_ADDR + 12'(4 * $urandom_range(3)), $urandom_range(2)));
            transfers.push_back(read_op(CMD_ADDR));
            ahb_run(transfers, results);
            foreach (results[i])
              check_okay(results[i], "random register read");
            read_status(value);
          end
          4: expect_refused(1'($urandom), 12'h018 + 12'(4 * $urandom_range(50)), 3'd2, "random unmapped");
          5: core_cycles($urandom_range(50, 300));
          6: begin
            p = $urandom_range(PARTITIONS - 1);
            source.traffic_mode[p] = (source.traffic_mode[p] == TRAFFIC_OFF) ? TRAFFIC_MIXED : TRAFFIC_OFF;
          end
          default: fabric_cycles($urandom_range(1, 30));
        endcase
      end
      settle();
      drain("random");
      check_counters_exact("random");
    endtask

    // directed frames
    stream filler [PARTITIONS];

    function void push_beat(int p, beat_t beat);
      directed_t entry;
      entry.beat = beat;
      entry.has_alternative = 1'b0;
      entry.alternative_row = '0;
      entry.tag = 0;
      directed[p].push_back(entry);
    endfunction

    // directed frames use channels 0 to 31 and the filler traffic channels 32 to 63
    function beat_t filler_beat(int p);
      int state;
      if (filler[p] == null || filler[p].beats.size() == 0) begin
        state = source.pick_state();
        filler[p] = source.packet_stream(source.packet_for(8'(state), 0, 20), 6'(32 + $urandom_range(31)));
      end
      return filler[p].beats.pop_front();
    endfunction

    // every beat is followed by gap slots, idle on the frame's channel or filled with other channels
    function void push_spaced(int p, stream frame, int gap, bit fill);
      beat_t idle;
      while (frame.beats.size() > 0) begin
        push_beat(p, frame.beats.pop_front());
        repeat (gap)
          if (fill) begin
            push_beat(p, filler_beat(p));
          end else begin
            idle = source.junk_beat();
            idle.chan = frame.chan;
            push_beat(p, idle);
          end
      end
    endfunction

    task run_directed(string what);
      for (int p = 0; p < PARTITIONS; p++)
        while (filler[p] != null && filler[p].beats.size() > 0)
          push_beat(p, filler[p].beats.pop_front());
      for (int i = 0; i < 40000 && !egress_empty(); i++)
        @(negedge core_clk);
      if (!egress_empty())
        fail({what, ": directed frames did not drain"});
    endtask

    function logic [5:0] frame_channel();
      return 6'($urandom_range(31));
    endfunction

    task test_lane_corners();
      int links [6] = '{14, 80, 11, 53, 51, 75};
      int fields [6] = '{30, 62, 63, 100, 127, 191};
      int protos [4] = '{0, 17, 6, 167};
      pcv_recipe recipe;
      pcv_packet packet;
      desc_t desc;
      logic [5:0] chan;
      int length;
      int gap;
      int start;
      int range_b;
      int set_byte;
      power_up();
      load_standard_table();
      desc = make_desc(1, A_END_PACKET, 0, B_NONE, 0, LEN_NONE, 1, 1, 1, PROTO_UDP);
      send_command(ROW_ZERO, make_row(desc, desc, desc, desc));
      foreach (protos[k]) begin
        desc = make_desc(1, A_END_LAYER, 0, B_IPV4, 2, LEN_NONE, 0, 1, 1, protos[k]);
        send_command(ROW_WRAP + 8'(k), make_row(desc, desc, desc, desc));
      end
      settle();

      // tunnels on one channel at gaps of 0 to 6 slots
      foreach (links[l])
        for (int spacing = 0; spacing <= 6; spacing++)
          for (int fill = 0; fill < 2; fill++)
            for (int p = 0; p < PARTITIONS; p++) begin
              chan = frame_channel();
              for (int index = 0; index < 3; index++) begin
                recipe = new();
                recipe.tunnel = 1;
                recipe.link = links[l];
                recipe.inner_proto = (index == 2 && l % 2 == 0) ? PROTO_TCP : PROTO_UDP;
                recipe.payload = $urandom_range(40, 160);
                case ((spacing + l + index) % 5)
                  1: recipe.inner_length_delta = $urandom_range(1, 9);
                  2: recipe.bad_inner_l3 = 1;
                  3: recipe.zero_outer_l4 = 1;
                  4: recipe.outer_l4_length_delta = $urandom_range(1, 9);
                  default: ;
                endcase
                push_spaced(p, source.packet_stream(recipe.build(), chan), spacing, fill);
              end
            end
      run_directed("same-channel tunnels");

      // zero checksum fields before the EOP beat or across a beat boundary, with zero_none in every lane.
      // A field with one byte set is sent at every spacing both with idle and with filled gaps, because only
      // filled gaps move the channel's previous sum through every history entry.
      for (int spacing = 0; spacing <= 6; spacing++)
        foreach (fields[f])
          for (int variant = 0; variant < 6; variant++)
            for (int p = 0; p < PARTITIONS; p++) begin
              length = $urandom_range(fields[f] < 63 ? 65 : fields[f] + 2, fields[f] + 150);
              packet = new();
              packet.state = ROW_ZERO;
              packet.offset = {16'($urandom), 8'(fields[f] - 6), 8'($urandom)};
              packet.data = random_bytes(length);
              set_byte = variant < 4 ? variant : variant - 2;
              packet.data[fields[f]] = set_byte == 2 ? 8'($urandom_range(1, 255)) : 8'h00;
              packet.data[fields[f]+1] = set_byte == 3 ? 8'($urandom_range(1, 255)) : 8'h00;
              push_spaced(p, source.packet_stream(packet, frame_channel()), spacing, (spacing + variant + variant / 4) % 2);
            end
      run_directed("zero checksum fields");

      // empty ranges that end gap bytes before an odd A_start, with range B words summing to 0xffff, to 0 or at random.
      // the swapped wrapped length is 0x??ff, so a gap of 33 + ph_proto makes P + L 0xdfff and 1 + ph_proto makes it 0xffff
      foreach (protos[k])
        for (int i = 0; i < 24; i++)
          for (int p = 0; p < PARTITIONS; p++) begin
            case (i % 3)
              0: gap = 33 + protos[k];
              1: gap = 1 + protos[k];
              default: gap = $urandom_range(1, 200);
            endcase
            start = (gap + $urandom_range(0, 254 - gap)) | 1;
            range_b = $urandom_range(0, 200);
            packet = new();
            packet.state = ROW_WRAP + 8'(k);
            packet.offset = {8'($urandom), 8'(range_b), 8'(start), 8'(start - gap)};
            packet.data = random_bytes(range_b + 20 + $urandom_range(0, 60));
            for (int position = range_b + 12; position < range_b + 20; position++)
              case ((i / 3) % 4)
                0, 1: packet.data[position] = 8'hff;
                2: packet.data[position] = 8'h00;
                default: ;
              endcase
            push_spaced(p, source.packet_stream(packet, frame_channel()), 0, 0);
          end
      run_directed("wrapped empty ranges");

      // packets of more than 128 beats on all 64 channels at once
      for (int p = 0; p < PARTITIONS; p++) begin
        stream long_frames [CHANNELS];
        foreach (long_frames[c]) begin
          recipe = new();
          recipe.payload = $urandom_range(8200, 8400);
          long_frames[c] = source.packet_stream(recipe.build(), 6'(c));
        end
        for (int index = 0; index < 256; index++)
          foreach (long_frames[c])
            if (long_frames[c].beats.size() > 0)
              push_beat(p, long_frames[c].beats.pop_front());
      end
      run_directed("long packets");

      drain("lane corners");
      check_counters_exact("lane corners");
    endtask

  endclass

  // test selection
  cluster_tests tests;

  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    source = new();
    foreach (models[p])
      models[p] = new();
    tests = new();
    case (test_name)
      "workload": tests.test_workload();
      "registers": tests.test_registers();
      "broadcast": tests.test_broadcast();
      "fabric_reset": tests.test_fabric_reset();
      "core_reset": tests.test_core_reset();
      "counters": tests.test_counters();
      "random": tests.test_random(seed);
      "lane_corners": tests.test_lane_corners();
      default: fail({"unknown test ", test_name});
    endcase
    $display("test %s: %0d beats checked, %0d ignored, %0d drops, %0d length errors, %0d checksum errors",
             test_name, checked_beats, ignored_beats, event_total[0], event_total[1], event_total[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
