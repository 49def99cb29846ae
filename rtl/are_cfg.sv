// Configuration decoder for the in-band command port.
// Every command beat is taken into pin registers, and the decoder works on that
// registered beat: a command is captured from its first beat, the rest of a longer
// packet is drained, and the command is then executed in one cycle: job and divisor
// reads and writes, or a status for a bad packet or field. A legal job write waits
// for every slice to apply it before its response leaves. cfg_ready falls at the
// edge that accepts a last beat and stays low until the response has been taken.

module are_cfg #(
  parameter int SLOTS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slices_ready,
  input  logic        cfg_valid,
  input  logic [63:0] cfg_data,
  input  logic        cfg_last,
  output logic        cfg_ready,
  output logic        cfg_rsp_valid,
  output logic [63:0] cfg_rsp_data,
  output logic        cfg_rsp_last,
  input  logic        cfg_rsp_ready,
  output logic        job_write,
  output logic [3:0]  job_index,
  output logic [42:0] job_entry,
  input  logic [42:0] job_read_entry,
  input  logic        job_write_done,
  output logic        divisor_write,
  output logic [15:0] divisor_data,
  input  logic [15:0] divisor
);

  typedef enum logic [2:0] {
    ST_INIT,
    ST_ACCEPT,
    ST_EXECUTE,
    ST_WAIT,
    ST_RESPOND
  } state_t;

  localparam logic [3:0] OP_JOB_WRITE     = 4'd1;
  localparam logic [3:0] OP_JOB_READ      = 4'd2;
  localparam logic [3:0] OP_DIVISOR_WRITE = 4'd3;
  localparam logic [3:0] OP_DIVISOR_READ  = 4'd4;

  localparam logic [3:0] STATUS_DONE   = 4'd0;
  localparam logic [3:0] STATUS_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_FIELD  = 4'd3;

  state_t      state;
  logic [3:0]  opcode;
  logic        in_packet;
  logic        long_packet;
  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [7:0]  beat_head;
  logic [42:0] beat_entry;
  logic        ready_next;

  logic [8:0]  fan_in;
  logic [7:0]  rank_base;
  logic [10:0] slot_base;
  logic [3:0]  window;
  logic [9:0]  timeout;
  logic [10:0] window_mask;
  logic [15:0] window_room;
  logic        entry_legal;

  logic [3:0]  status;
  logic [42:0] read_data;
  logic        write_job;
  logic        write_divisor;

  // Pin registers
  // The beat registers load every cycle, so cfg_valid, cfg_last and cfg_data reach
  // only these, beat_valid and cfg_ready.
  assign accept = cfg_valid && cfg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_last  <= cfg_last;
    beat_head  <= cfg_data[63:56];
    beat_entry <= cfg_data[42:0];
  end

  // Command capture
  always_ff @(posedge clk) begin
    if (beat_valid && !in_packet) begin
      opcode    <= beat_head[7:4];
      job_index <= beat_head[3:0];
      job_entry <= beat_entry;
    end
  end

  assign divisor_data = job_entry[15:0];

  // Job entry checks
  assign fan_in    = job_entry[9:1];
  assign rank_base = job_entry[17:10];
  assign slot_base = job_entry[28:18];
  assign window    = job_entry[32:29];
  assign timeout   = job_entry[42:33];

  // The sums rank base + fan-in and slot base + W are compared as
  // fan-in - 1 against 255 - rank base, and slot base against SLOTS - W for
  // each window size, which keeps carry chains out of the check. Windows
  // above 10 have no room.
  for (genvar size_log = 0; size_log < 11; size_log++) begin : g_window_mask
    assign window_mask[size_log] = window > 4'(size_log);
  end

  for (genvar size_log = 0; size_log < 16; size_log++) begin : g_window_room
    localparam int ROOM = size_log > 10 ? -1 : SLOTS - (1 << size_log);

    assign window_room[size_log] = ROOM >= 0 && int'(slot_base) <= ROOM;
  end

  assign entry_legal = fan_in != 9'd0
                    && fan_in <= 9'd256
                    && fan_in - 9'd1 <= {1'b0, ~rank_base}
                    && (slot_base & window_mask) == 11'd0
                    && window_room[window]
                    && timeout != 10'd0;

  // Execution
  always_comb begin
    status        = STATUS_DONE;
    read_data     = '0;
    write_job     = 1'b0;
    write_divisor = 1'b0;
    if (long_packet) begin
      status = STATUS_LENGTH;
    end else begin
      case (opcode)
        OP_JOB_WRITE: begin
          if (entry_legal) begin
            write_job = 1'b1;
          end else begin
            status = STATUS_FIELD;
          end
        end
        OP_JOB_READ: begin
          read_data = job_read_entry;
        end
        OP_DIVISOR_WRITE: begin
          if (divisor_data != 16'd0) begin
            write_divisor = 1'b1;
          end else begin
            status = STATUS_FIELD;
          end
        end
        OP_DIVISOR_READ: begin
          read_data = {27'd0, divisor};
        end
        default: begin
          status = STATUS_OPCODE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_data <= '0;
    end else if (state == ST_EXECUTE) begin
      cfg_rsp_data <= {opcode, job_index, status, 9'd0, read_data};
    end
  end

  assign cfg_rsp_last = cfg_rsp_valid;

  // Ready
  // An accepted last beat clears cfg_ready at once, a cycle before the sequence
  // sees it, so that no beat of the next command is taken meanwhile. Every other
  // next value comes from registered state.
  always_comb begin
    ready_next = cfg_ready;
    if (!rst_n) begin
      ready_next = 1'b0;
    end else if (state == ST_INIT) begin
      ready_next = slices_ready;
    end else if (state == ST_RESPOND) begin
      ready_next = cfg_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    cfg_ready <= accept && cfg_last ? 1'b0 : ready_next;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= ST_INIT;
      in_packet     <= 1'b0;
      long_packet   <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      job_write     <= 1'b0;
      divisor_write <= 1'b0;
    end else begin
      job_write     <= 1'b0;
      divisor_write <= 1'b0;
      case (state)
        ST_INIT: begin
          if (slices_ready) begin
            state <= ST_ACCEPT;
          end
        end
        ST_ACCEPT: begin
          if (beat_valid) begin
            in_packet <= !beat_last;
            if (beat_last) begin
              long_packet <= in_packet;
              state       <= ST_EXECUTE;
            end
          end
        end
        ST_EXECUTE: begin
          job_write     <= write_job;
          divisor_write <= write_divisor;
          if (write_job) begin
            state <= ST_WAIT;
          end else begin
            state         <= ST_RESPOND;
            cfg_rsp_valid <= 1'b1;
          end
        end
        ST_WAIT: begin
          if (job_write_done) begin
            state         <= ST_RESPOND;
            cfg_rsp_valid <= 1'b1;
          end
        end
        ST_RESPOND: begin
          if (cfg_rsp_ready) begin
            state         <= ST_ACCEPT;
            cfg_rsp_valid <= 1'b0;
          end
        end
        default: begin
          state <= ST_INIT;
        end
      endcase
    end
  end

endmodule
