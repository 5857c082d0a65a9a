// Batch demodulator: reads each closed burst twice and hands corrected phases to the slicer.
module btrx_demod #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic [3:0]             job_desc,
  input  logic [6:0]             job_page,
  input  logic [12:0]            job_start,
  input  logic [12:0]            job_count,
  input  logic [4:0]             job_chan,
  input  logic                   job_code,
  input  logic [7:0]             job_uap,
  input  logic [31:0]            job_time,
  input  logic                   job_cut,
  output logic                   done_valid,
  output logic [3:0]             done_desc,
  output logic                   rd_valid,
  output logic [11:0]            rd_addr,
  input  logic [63:0]            rd_data,
  input  logic                   rd_data_valid,
  output logic [6:0]             np_page,
  input  logic [6:0]             np_next,
  input  logic                   room,
  input  logic                   fetch,
  input  logic [7:0]             fetch_index,
  input  logic                   sent,
  input  logic [7:0]             store_index,
  output logic [11:0]            store_addr,
  output logic                   record_word,    // rd_data holds a record word
  output logic                   record_busy,    // record reads in flight
  output logic                   start,
  output logic                   est_phase,
  output logic [15:0]            est_freq,
  output logic [12:0]            est_count,
  output logic [4:0]             est_chan,
  output logic                   est_code,
  output logic [7:0]             est_uap,
  output logic [31:0]            est_time,
  output logic                   est_cut,
  output logic [LANES-1:0]       psi_valid,
  output logic [LANES-1:0][15:0] psi,
  output logic                   psi_last,
  output logic                   mid_valid,
  output logic [15:0]            mid_psi,
  output logic                   reread_valid,
  output logic [15:0]            reread_cycles
);

  localparam int GROUPS = 4 / LANES;
  localparam int CORDIC_DEPTH = 13;   // fold stage and 12 iterations
  localparam int READ_LATENCY = 4;    // request register to bank select register
  localparam int LANE_BITS = LANES == 4 ? 2 : LANES == 2 ? 1 : 0;

  // LANE COUNT CHECK
  // The midpoint interpolator takes its taps from sample pairs, so any other lane count
  // instantiates a module that does not exist and elaboration stops.
  if (LANES != 2) begin : g_lanes_unsupported
    btrx_demod_lanes_must_be_2 u_stop ();
  end

  // JOB REGISTERS
  logic        accept;
  logic        job_clk;
  logic [3:0]  desc;
  logic [12:0] count;
  logic [4:0]  chan;
  logic        code;
  logic [7:0]  uap;
  logic [31:0] time_start;
  logic        cut;
  logic [1:0]  first_sample;   // P mod 4
  logic [1:0]  last_sample;    // (P + N - 1) mod 4

  assign accept = job_valid && job_ready;

  btrx_clock_gate u_job_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    desc <= job_desc;
    count <= job_count;
    chan <= job_chan;
    code <= job_code;
    uap <= job_uap;
    time_start <= job_time;
    cut <= job_cut;
    first_sample <= job_start[1:0];
  end

  // Bit 0 is 1 after every job because P and N are even. Without a reset, synthesis ties it
  // off as a constant that the RTL reaches only after the first job.
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= 2'd0;
    end else begin
      last_sample <= job_start[1:0] + job_count[1:0] - 2'd1;
    end
  end

  // READ SEQUENCER
  logic estimate_ready;
  logic read_first;
  logic read_last;
  logic read_pass2;
  logic read_record;

  btrx_read_seq #(
    .LANES (LANES)
  ) u_read_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_page         (job_page),
    .job_start        (job_start),
    .job_count        (job_count),
    .room             (room),
    .estimate_ready   (estimate_ready),
    .finish           (psi_last),
    .fetch            (fetch),
    .fetch_index      (fetch_index),
    .sent             (sent),
    .store_index      (store_index),
    .store_addr       (store_addr),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .np_page          (np_page),
    .np_next          (np_next),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_pass2       (read_pass2),
    .read_record      (read_record)
  );

  // READ FLAGS IN FLIGHT
  logic [READ_LATENCY-1:0] flight_first;
  logic [READ_LATENCY-1:0] flight_last;
  logic [READ_LATENCY-1:0] flight_pass2;
  logic [READ_LATENCY-1:0] flight_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_first <= '0;
      flight_last <= '0;
      flight_pass2 <= '0;
      flight_record <= '0;
    end else begin
      flight_first <= {flight_first[READ_LATENCY-2:0], read_first};
      flight_last <= {flight_last[READ_LATENCY-2:0], read_last};
      flight_pass2 <= {flight_pass2[READ_LATENCY-2:0], read_pass2};
      flight_record <= {flight_record[READ_LATENCY-2:0], read_record};
    end
  end

  assign record_word = rd_data_valid && flight_record[READ_LATENCY-1];

  assign record_busy = read_record || |flight_record;

  // RELEASE
  // The record is kept in the job's pages until its last word has left the partition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= sent;
    end
  end

  assign done_desc = desc;

  // INPUT REGISTER
  logic        word_take;
  logic        word_clk;
  logic [63:0] word;
  logic        word_first;
  logic        word_last;
  logic        word_pass2;

  assign word_take = rd_data_valid && !flight_record[READ_LATENCY-1];

  btrx_clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word_take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rd_data;
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_pass2 <= 1'b0;
    end else begin
      word_first <= flight_first[READ_LATENCY-1];
      word_last <= flight_last[READ_LATENCY-1];
      word_pass2 <= flight_pass2[READ_LATENCY-1];
    end
  end

  // GROUP SEQUENCE
  // A word feeds the lanes in GROUPS consecutive cycles, LANES samples at a time.
  logic [1:0] group;
  logic       presenting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 2'd0;
      presenting <= 1'b0;
    end else if (word_take) begin
      group <= 2'd0;
      presenting <= 1'b1;
    end else if (group == 2'(GROUPS - 1)) begin
      presenting <= 1'b0;
    end else if (presenting) begin
      group <= group + 2'd1;
    end
  end

  // LANE SELECT
  // The group that holds sample P shifts down by P mod LANES, so that valid lanes always start at lane 0.
  logic [1:0]             group_shift;
  logic [1:0]             low_bound;
  logic [1:0]             high_bound;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_end;
  logic [LANES-1:0][15:0] sample;

  assign low_bound = word_first ? first_sample : 2'd0;

  assign high_bound = word_last ? last_sample : 2'd3;

  assign group_shift = (word_first && group == first_sample >> LANE_BITS) ? first_sample & 2'(LANES - 1) : 2'd0;

  for (genvar j = 0; j < LANES; j++) begin : g_select
    logic [1:0] index;

    assign index = 2'(3'(group) * 3'(LANES) + 3'(j) + 3'(group_shift));

    assign lane_valid[j] = presenting && 3'(j) + 3'(group_shift) < 3'(LANES) && index >= low_bound && index <= high_bound;

    assign lane_end[j] = lane_valid[j] && word_last && index == last_sample;

    assign sample[j] = word[16 * index +: 16];
  end

  // CORDIC LANES
  logic [LANES-1:0][15:0] phase;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    btrx_cordic u_cordic (
      .clk    (clk),
      .sample (sample[j]),
      .phase  (phase[j])
    );
  end

  // LANE TAGS
  logic [CORDIC_DEPTH-1:0][LANES-1:0] tag_valid;
  logic [CORDIC_DEPTH-1:0]            tag_last;
  logic [CORDIC_DEPTH-1:0]            tag_pass2;
  logic [LANES-1:0]                   pass1_valid;
  logic [LANES-1:0]                   pass2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
      tag_pass2 <= '0;
    end else begin
      tag_valid <= {tag_valid[CORDIC_DEPTH-2:0], lane_valid};
      tag_last <= {tag_last[CORDIC_DEPTH-2:0], |lane_end};
      tag_pass2 <= {tag_pass2[CORDIC_DEPTH-2:0], word_pass2};
    end
  end

  assign pass1_valid = tag_valid[CORDIC_DEPTH-1] & {LANES{!tag_pass2[CORDIC_DEPTH-1]}};

  assign pass2_valid = tag_valid[CORDIC_DEPTH-1] & {LANES{tag_pass2[CORDIC_DEPTH-1]}};

  // ESTIMATOR
  logic [15:0] offset;
  logic        timing;

  btrx_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (accept),
    .phase_valid (pass1_valid),
    .phase_last  (tag_last[CORDIC_DEPTH-1] && !tag_pass2[CORDIC_DEPTH-1]),
    .phase       (phase),
    .offset      (offset),
    .timing      (timing),
    .ready       (estimate_ready)
  );

  // OFFSET REMOVAL
  logic start_next;
  logic pass2_next;

  assign pass2_next = |tag_valid[CORDIC_DEPTH-2] && tag_pass2[CORDIC_DEPTH-2];

  btrx_phase_acc #(
    .LANES (LANES)
  ) u_phase_acc (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (accept),
    .phase_next  (pass2_next),
    .phase_valid (pass2_valid),
    .phase_last  (tag_last[CORDIC_DEPTH-1] && tag_pass2[CORDIC_DEPTH-1]),
    .phase       (phase),
    .offset      (est_freq),
    .start_next  (start_next),
    .psi_valid   (psi_valid),
    .psi         (psi),
    .psi_last    (psi_last)
  );

  // MIDPOINT PHASES
  btrx_midpoint u_midpoint (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (accept),
    .timing     (timing),
    .offset     (offset),
    .pair_valid (lane_valid[0] && word_pass2),
    .pair_last  (|lane_end && word_pass2),
    .pair       (sample[1:0]),
    .mid_valid  (mid_valid),
    .mid_psi    (mid_psi)
  );

  // ESTIMATES TO THE SLICER
  logic est_clk;

  btrx_clock_gate u_est_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_next),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_phase <= timing;
    est_freq <= offset;
    est_count <= count;
    est_chan <= chan;
    est_code <= code;
    est_uap <= uap;
    est_time <= time_start;
    est_cut <= cut;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_next;
    end
  end

  // RE-READ TIME
  logic [15:0] reread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reread <= 16'd0;
    end else if (rd_valid && read_first && !read_pass2) begin
      reread <= 16'd1;
    end else if (reread != 16'hFFFF) begin
      reread <= reread + 16'd1;
    end
  end

  assign reread_valid = psi_last;

  assign reread_cycles = reread;

endmodule
