module pcv_ahb_slave
  import pcv_pkg::*;
(
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  output logic                  cmd_req,
  output logic [7:0]            cmd_row,
  output logic [127:0]          cmd_data,
  input  logic                  cmd_ack,
  input  logic                  bcast_busy,
  input  logic                  interrupted,
  input  logic                  core_rst_n,
  input  logic [PARTITIONS-1:0] cfg_held,

  output logic                  count_req,
  output logic [2:0]            count_part,
  output logic [2:0]            count_index,
  input  logic                  count_ack,
  input  logic [31:0]           count_value
);

  localparam int COUNTERS = 2 + LANES;
  localparam logic [2:0] CMD_WORD = 3'd4;
  localparam logic [2:0] STATUS_WORD = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    WRITE_LAST,
    COUNT_WAIT,
    COUNT_REQ,
    READ_LAST,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // core state seen through synchronizers
  logic                  core_rst_synced_n;
  logic                  core_reset;
  logic                  cmd_ack_synced;
  logic                  count_ack_synced;
  logic                  bcast_busy_synced;
  logic                  interrupted_synced;
  logic [PARTITIONS-1:0] held_synced;

  // reads as running until real samples arrive, which new requests wait for
  pcv_sync #(.RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_rst_synced_n)
  );

  pcv_sync u_cmd_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (cmd_ack),
    .sync_out (cmd_ack_synced)
  );

  pcv_sync u_count_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (count_ack),
    .sync_out (count_ack_synced)
  );

  pcv_sync u_bcast_busy_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (bcast_busy),
    .sync_out (bcast_busy_synced)
  );

  // kept running through a fabric reset, so that a core reset during it is seen
  pcv_sync u_interrupted_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (interrupted),
    .sync_out (interrupted_synced)
  );

  pcv_sync #(.WIDTH(PARTITIONS)) u_held_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (cfg_held),
    .sync_out (held_synced)
  );

  assign core_reset = !core_rst_synced_n;

  // after a fabric reset, new requests wait three cycles and the staging registers
  // clear only at the end of the wait, because the core can still take a dropped
  // request for about four core cycles and must then copy the old row whole
  logic [1:0] settle;
  logic       settling;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign settling = settle != 2'd0;

  // address phase
  logic       transfer;
  logic       word_access;
  logic       is_desc;
  logic       is_cmd;
  logic       is_status;
  logic       is_count;
  logic       is_error;
  logic [2:0] word;

  // NONSEQ and SEQ are taken alike
  logic unused_htrans;

  assign unused_htrans = ahb_htrans[0];
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign is_desc = ahb_haddr[11:4] == 8'h00;
  assign is_cmd = ahb_haddr[11:2] == {7'd0, CMD_WORD};
  assign is_status = ahb_haddr[11:2] == {7'd0, STATUS_WORD};
  assign is_count = ahb_haddr[11:8] == 4'h1 && ahb_haddr[4:2] < 3'(COUNTERS);
  assign word = ahb_haddr[4:2];

  assign is_error = !word_access
                 || !(is_desc || is_cmd || is_status || is_count)
                 || (is_count && ahb_hwrite);

  // data phase
  logic [2:0] phase_part;
  logic [2:0] phase_word;
  logic       launch;
  logic       cmd_busy;
  logic       cmd_busy_now;
  logic       phase_done;

  assign launch = phase == WRITE_LAST && phase_word == CMD_WORD;
  assign cmd_busy = cmd_req || cmd_ack_synced || settling;
  assign cmd_busy_now = cmd_busy || launch;
  assign phase_done = phase == IDLE || phase == WRITE_LAST || phase == READ_LAST || phase == ERROR_LAST;

  always_comb begin
    phase_next = phase;

    case (phase)
      WRITE_WAIT: begin
        if (phase_word == CMD_WORD && core_reset) begin
          phase_next = ERROR_FIRST;
        end else if (!cmd_busy) begin
          phase_next = WRITE_LAST;
        end
      end

      COUNT_WAIT: begin
        if (core_reset) begin
          phase_next = ERROR_FIRST;
        end else if (!settling && !count_ack_synced) begin
          phase_next = COUNT_REQ;
        end
      end

      COUNT_REQ: begin
        if (core_reset) begin
          phase_next = ERROR_FIRST;
        end else if (count_ack_synced) begin
          phase_next = READ_LAST;
        end
      end

      ERROR_FIRST: begin
        phase_next = ERROR_LAST;
      end

      default: begin
        if (!transfer) begin
          phase_next = IDLE;
        end else if (is_error) begin
          phase_next = ERROR_FIRST;
        end else if (is_count && core_reset) begin
          phase_next = ERROR_FIRST;
        end else if (is_count) begin
          phase_next = COUNT_WAIT;
        end else if (!ahb_hwrite) begin
          phase_next = READ_LAST;
        end else if (is_status) begin
          phase_next = WRITE_LAST;
        end else if (is_cmd && core_reset) begin
          phase_next = ERROR_FIRST;
        end else if (cmd_busy_now) begin
          phase_next = WRITE_WAIT;
        end else begin
          phase_next = WRITE_LAST;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // the word address of the data phase is also the counter select, which stays
  // stable while count_req is high
  always_ff @(posedge fabric_clk) begin
    if (phase_done && transfer) begin
      phase_part <= ahb_haddr[7:5];
      phase_word <= word;
    end
  end

  assign count_part = phase_part;
  assign count_index = phase_word;

  // staging registers and CMD
  logic [3:0][31:0] desc;
  logic             status_write;
  logic             error;
  logic             error_set;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && settle == 2'd1) begin
      desc <= '0;
      cmd_row <= '0;
    end else if (phase == WRITE_LAST && phase_word < CMD_WORD) begin
      desc[phase_word[1:0]] <= ahb_hwdata;
    end else if (launch) begin
      cmd_row <= ahb_hwdata[7:0];
    end
  end

  assign cmd_data = desc;

  // command request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cmd_req <= 1'b0;
    end else if (launch) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_synced || core_reset) begin
      cmd_req <= 1'b0;
    end
  end

  // counter request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      count_req <= 1'b0;
    end else begin
      count_req <= phase_next == COUNT_REQ;
    end
  end

  // error flag
  // A fabric reset clears the flag at its first edge only, and a core reset that interrupts work sets it at
  // any time, also while the fabric side is in reset. These registers have no reset for that reason, so
  // the flag is undefined from power-up until it is first cleared.
  logic interrupted_before;
  logic fabric_rst_before_n;
  logic fabric_reset_starts;

  always_ff @(posedge fabric_clk) begin
    interrupted_before <= interrupted_synced;
    fabric_rst_before_n <= fabric_rst_n;
  end

  assign fabric_reset_starts = !fabric_rst_n && fabric_rst_before_n;
  assign error_set = (interrupted_synced && !interrupted_before) || (core_reset && cmd_req);
  assign status_write = phase == WRITE_LAST && phase_word == STATUS_WORD;

  logic error_next;

  always_comb begin
    error_next = error;
    if (error_set) begin
      error_next = 1'b1;
    end else if (fabric_reset_starts || (status_write && ahb_hwdata[2])) begin
      error_next = 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    error <= error_next;
  end

  // read data
  // A read whose address phase meets the last cycle of a write takes the written value, as AHB
  // ordering requires, because both registers load at the same edge.
  logic [31:0] status;
  logic [31:0] read_value;
  logic        written_now;

  assign written_now = phase == WRITE_LAST && phase_word == word;
  assign status = {16'd0, held_synced, 4'd0, core_reset, error_next, bcast_busy_synced, cmd_busy_now};

  always_comb begin
    case (word)
      3'd0, 3'd1, 3'd2, 3'd3: read_value = written_now ? ahb_hwdata : desc[word[1:0]];
      CMD_WORD: read_value = {24'd0, written_now ? ahb_hwdata[7:0] : cmd_row};
      default: read_value = status;
    endcase
    if (settling && word <= CMD_WORD) begin
      read_value = '0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (phase == COUNT_REQ && phase_next == READ_LAST) begin
      ahb_hrdata <= count_value;
    end else if (phase_done && phase_next == READ_LAST) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  assign ahb_hreadyout = phase_done;
  assign ahb_hresp = phase == ERROR_FIRST || phase == ERROR_LAST;

endmodule
