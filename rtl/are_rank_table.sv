// Rank table: one 256x34 SRAM with the arrival's read and write and a background walk.
// Arrivals own the port at the edge after the header of a contribution longer than one
// beat is captured and at their commit, and every other edge is free for the walk. After
// reset the walk clears all rows, after a job table write it initializes the job's ranks,
// and otherwise it rebases every rank whose epoch lags its job's, which bounds how far a
// silent rank can fall behind.
module are_rank_table
  import are_pkg::*;
(
  input logic clk,
  input logic reset,

  // arrival
  input logic start_now,
  input logic [RANK_W-1:0] header_rank,
  input logic end_now,
  input logic [RANK_W-1:0] active_rank,
  input logic rank_write,
  input rank_word_t rank_write_word,
  output rank_word_t rank_read,

  // job state
  input job_entry_t job_table [JOBS],
  input logic [JOBS-1:0] job_busy,
  input logic [EPOCH_W-1:0] job_epoch [JOBS],
  input logic [PSN_W-1:0] job_floor [JOBS],
  input logic jt_load,
  input logic [JOB_W-1:0] jt_load_index,

  // job initialization
  input logic init_start,
  input logic [RANK_W-1:0] init_base,
  input logic [FAN_IN_W-1:0] init_count,
  output logic init_done,

  output logic table_ready,
  output logic pass_start,
  output logic pass_end
);

  typedef enum logic [1:0] {
    WALK_SELECT,
    WALK_READ,
    WALK_DECIDE,
    WALK_WRITE
  } walk_state_t;

  logic port_free;
  logic [RANK_W-1:0] clear_row;
  logic job_init_active;
  logic [RANK_W-1:0] job_init_row;
  logic [FAN_IN_W-1:0] job_init_left;
  walk_state_t walk_state;
  logic [JOB_W-1:0] walk_job;
  logic [RANK_W-1:0] walk_offset;
  logic [RANK_W-1:0] walk_rank;
  rank_word_t walk_write_word;
  logic walk_covered;
  logic walk_read;
  logic walk_write;
  logic job_init_write;
  logic clear_write;

  assign port_free = !start_now && !end_now;
  assign clear_write = !table_ready;
  assign job_init_write = table_ready && job_init_active && port_free;
  assign walk_read = table_ready && !job_init_active && port_free && walk_state == WALK_READ;
  assign walk_write = table_ready && !job_init_active && port_free && walk_state == WALK_WRITE && !walk_covered;

  // port
  logic sram_enable;
  logic sram_write;
  logic [RANK_W-1:0] sram_address;
  rank_word_t sram_write_word;

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b1;
    sram_address = walk_rank;
    sram_write_word = walk_write_word;
    if (start_now) begin
      sram_write = 1'b0;
      sram_address = header_rank;
    end else if (rank_write) begin
      sram_address = active_rank;
      sram_write_word = rank_write_word;
    end else if (clear_write) begin
      sram_address = clear_row;
      sram_write_word = '0;
    end else if (job_init_write) begin
      sram_address = job_init_row;
      sram_write_word = '0;
      sram_write_word.valid = 1'b1;
    end else if (walk_read) begin
      sram_write = 1'b0;
    end else if (!walk_write) begin
      sram_enable = 1'b0;
      sram_write = 1'b0;
    end
  end

  are_sram_256x34 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_word),
    .read_data(rank_read)
  );

  // clear after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_row <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        table_ready <= 1'b1;
      end
    end
  end

  // ranks of a newly written job
  always_ff @(posedge clk) begin
    if (reset) begin
      job_init_active <= 1'b0;
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b0;
      if (init_start) begin
        job_init_active <= (init_count != '0);
        init_done <= (init_count == '0);
      end else if (job_init_write) begin
        if (job_init_left == FAN_IN_W'(1)) begin
          job_init_active <= 1'b0;
          init_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      job_init_row <= init_base;
      job_init_left <= init_count;
    end else if (job_init_write) begin
      job_init_row <= job_init_row + 1'b1;
      job_init_left <= job_init_left - 1'b1;
    end
  end

  // rebase walk
  logic walk_job_usable;
  logic walk_last_rank;
  logic walk_abort;
  logic walk_need;
  logic walk_advance;
  logic [EPOCH_W-1:0] walk_epoch;
  logic [PSN_W-1:0] walk_floor;

  assign walk_job_usable = job_table[walk_job].enable && !job_busy[walk_job];
  assign walk_last_rank = ({1'b0, walk_offset} + 1'b1 >= {1'b0, job_table[walk_job].fan_in});
  assign walk_abort = jt_load && jt_load_index == walk_job;
  assign walk_epoch = job_epoch[walk_job];
  assign walk_floor = job_floor[walk_job];

  // the rank word is checked straight from the SRAM in the cycle after its read
  assign walk_need = rank_read.valid && (rank_read.epoch != walk_epoch);

  always_comb begin
    walk_advance = 1'b0;
    if (walk_state == WALK_DECIDE) begin
      walk_advance = !walk_need;
    end else if (walk_state == WALK_WRITE) begin
      walk_advance = walk_covered || walk_write;
    end
  end

  // next job, and a new pass after the last one
  logic walk_next_job;

  assign walk_next_job = (walk_state == WALK_SELECT) ? !walk_job_usable
                                                    : (walk_abort || (walk_advance && walk_last_rank));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_SELECT;
      walk_job <= '0;
      pass_start <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      pass_start <= walk_next_job && walk_job == JOB_W'(JOBS - 1);
      pass_end <= walk_next_job && walk_job == JOB_W'(JOBS - 1);
      if (walk_next_job) begin
        walk_job <= walk_job + 1'b1;
        walk_state <= WALK_SELECT;
      end else begin
        case (walk_state)
          WALK_SELECT: begin
            if (table_ready) begin
              walk_state <= WALK_READ;
            end
          end
          WALK_READ: begin
            if (walk_read) begin
              walk_state <= WALK_DECIDE;
            end
          end
          WALK_DECIDE: begin
            walk_state <= walk_need ? WALK_WRITE : WALK_READ;
          end
          WALK_WRITE: begin
            if (walk_advance) begin
              walk_state <= WALK_READ;
            end
          end
          default: begin
            walk_state <= WALK_SELECT;
          end
        endcase
      end
    end
  end

  // An arrival that writes the walked rank between the walk's read and write wins, and
  // its write rebases the rank, so the walk drops its own and moves on. An arrival that
  // only holds the rank does not stop the walk: its own write, if any, comes later and
  // rebases the rank from the same word, and a stream of arrivals that write nothing
  // would otherwise keep the walk off the rank for good.
  always_ff @(posedge clk) begin
    if (walk_state == WALK_SELECT) begin
      walk_offset <= '0;
      walk_rank <= job_table[walk_job].rank_base;
    end else if (walk_advance) begin
      walk_offset <= walk_offset + 1'b1;
      walk_rank <= walk_rank + 1'b1;
    end
    if (walk_read) begin
      walk_covered <= 1'b0;
    end else begin
      walk_covered <= walk_covered || (rank_write && active_rank == walk_rank);
    end
    if (walk_state == WALK_DECIDE) begin
      walk_write_word.valid <= 1'b1;
      walk_write_word.pending <= rank_read.pending;
      walk_write_word.epoch <= walk_epoch;
      walk_write_word.expected <= (rank_read.expected < walk_floor) ? rank_read.expected : walk_floor;
    end
  end

endmodule
