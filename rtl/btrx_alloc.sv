// Region allocator: burst descriptors, page chains, burst writes and the demodulator job queue.
module btrx_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fe_valid,
  input  logic [4:0]  fe_chan,
  input  logic [31:0] fe_data,
  input  logic [31:0] fe_time,
  input  logic        fe_open,
  input  logic        fe_carried,
  input  logic        fe_close,
  input  logic        fe_hit,
  input  logic        fe_code,
  input  logic [7:0]  fe_uap,
  input  logic [63:0] fe_word,
  input  logic        capture_enable,
  input  logic [8:0]  beat_index,
  output logic        request_valid,
  output logic [8:0]  request_index,
  output logic [6:0]  request_page,
  output logic [3:0]  request_desc,
  output logic        cancel_valid,
  output logic [3:0]  cancel_desc,
  input  logic        copy_valid,
  input  logic [11:0] copy_addr,
  input  logic        copy_half,
  input  logic [31:0] copy_data,
  input  logic [11:0] copy_pending,
  output logic        write_valid,
  output logic [11:0] write_addr,
  output logic        write_half,
  output logic [31:0] write_data,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [3:0]  job_desc,
  output logic [6:0]  job_page,
  output logic [12:0] job_start,
  output logic [12:0] job_count,
  output logic [4:0]  job_chan,
  output logic        job_code,
  output logic [7:0]  job_uap,
  output logic [31:0] job_time,
  output logic        job_cut,
  input  logic        done_valid,
  input  logic [3:0]  done_desc,
  output logic [63:0] done_word,     // sync word of the demodulator's job
  input  logic [6:0]  np_page,
  output logic [6:0]  np_next,
  output logic        ev_burst,
  output logic        ev_dropped,
  output logic        ev_lost,
  output logic [1:0]  ev_expired,    // bursts expired in the cycle
  output logic        ev_no_desc,
  output logic        ev_no_burst,
  output logic [7:0]  free_pages
);

  localparam int DESCRIPTORS = 12;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] UNCONF = 3'd1;
  localparam logic [2:0] CONF = 3'd2;
  localparam logic [2:0] CLOSED = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;
  localparam logic [2:0] GAP_CONF = 3'd5;     // confirmed, stopped by a gap, waits for the sweep
  localparam logic [2:0] GAP_UNCONF = 3'd6;

  // DESCRIPTORS
  logic [DESCRIPTORS-1:0][2:0]  desc_state;
  logic [DESCRIPTORS-1:0]       desc_skip;    // first page already handed to another burst
  logic [DESCRIPTORS-1:0]       desc_carried; // opened on energy carried across a gap
  logic [DESCRIPTORS-1:0][4:0]  desc_chan;
  logic [DESCRIPTORS-1:0][6:0]  desc_first;
  logic [DESCRIPTORS-1:0][31:0] desc_time;    // in_time of the trigger beat, burst beat 24
  logic [DESCRIPTORS-1:0][5:0]  desc_half;    // packet start P / 2
  logic [DESCRIPTORS-1:0][11:0] desc_limit;   // burst beat that closes the burst
  logic [DESCRIPTORS-1:0]       desc_code;
  logic [DESCRIPTORS-1:0][7:0]  desc_uap;
  logic [DESCRIPTORS-1:0][63:0] desc_word;
  logic [DESCRIPTORS-1:0][11:0] desc_beats;
  logic [DESCRIPTORS-1:0][6:0]  desc_last;
  logic [DESCRIPTORS-1:0]       desc_cut;

  logic [DESCRIPTORS-1:0] free_vec;
  logic [DESCRIPTORS-1:0] unconf_vec;
  logic [DESCRIPTORS-1:0] conf_vec;
  logic [DESCRIPTORS-1:0] release_vec;
  logic [DESCRIPTORS-1:0] gap_conf_vec;
  logic [DESCRIPTORS-1:0] gap_unconf_vec;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      free_vec[d] = desc_state[d] == FREE;
      unconf_vec[d] = desc_state[d] == UNCONF;
      conf_vec[d] = desc_state[d] == CONF;
      release_vec[d] = desc_state[d] == RELEASE;
      gap_conf_vec[d] = desc_state[d] == GAP_CONF;
      gap_unconf_vec[d] = desc_state[d] == GAP_UNCONF;
    end
  end

  // FREE MAP AND NEXT-PAGE TABLE
  logic       take;
  logic       give_valid;
  logic [6:0] give_page;
  logic       page_ready;
  logic [6:0] ready_page;
  logic       link_valid;
  logic [6:0] link_page;
  logic [6:0] link_next;
  logic [6:0] walk_page;
  logic [6:0] walk_next;

  btrx_free_map u_free_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (take),
    .give_valid (give_valid),
    .give_page  (give_page),
    .ready      (page_ready),
    .ready_page (ready_page),
    .free_pages (free_pages)
  );

  btrx_next_table u_next_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_page  (link_page),
    .link_next  (link_next),
    .walk_page  (walk_page),
    .walk_next  (walk_next),
    .np_page    (np_page),
    .np_next    (np_next)
  );

  // STAGE 1: CHANNEL LOOKUP
  // The front end passes the gap marker of a sample-domain reset as close without a valid beat.
  // A channel's beats are at least 103 cycles apart, so its descriptor cannot change between
  // the lookup and the decision except by another burst's page shortage, which stage 2 rechecks,
  // or by an open that takes the descriptor over. Such an open clears the descriptor from both
  // lookups in flight, because the state it leaves behind is still unconfirmed.
  logic                   s1_valid;
  logic                   s1_open;
  logic                   s1_carried;
  logic                   s1_close;
  logic                   s1_hit;
  logic                   s1_gap;
  logic [DESCRIPTORS-1:0] s1_match;
  logic [4:0]             s1_chan;
  logic [31:0]            s1_data;
  logic [31:0]            s1_time;
  logic                   s1_code;
  logic [7:0]             s1_uap;
  logic [63:0]            s1_word;
  logic [8:0]             s1_index;
  logic [DESCRIPTORS-1:0] match;
  logic [DESCRIPTORS-1:0] reclaim_slot;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      match[d] = fe_valid && (unconf_vec[d] || conf_vec[d]) && desc_chan[d] == fe_chan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_open <= 1'b0;
      s1_carried <= 1'b0;
      s1_close <= 1'b0;
      s1_hit <= 1'b0;
      s1_gap <= 1'b0;
      s1_match <= '0;
    end else begin
      s1_valid <= fe_valid;
      s1_open <= fe_valid && fe_open;
      s1_carried <= fe_valid && fe_carried;
      s1_close <= fe_valid && fe_close;
      s1_hit <= fe_valid && fe_hit;
      s1_gap <= !fe_valid && fe_close;
      s1_match <= match & ~reclaim_slot;
    end
  end

  always_ff @(posedge clk) begin
    s1_chan <= fe_chan;
    s1_data <= fe_data;
    s1_time <= fe_time;
    s1_code <= fe_code;
    s1_uap <= fe_uap;
    s1_word <= fe_word;
    s1_index <= beat_index;
  end

  // STAGE 2: DESCRIPTOR READ
  // A channel without a burst reads beat 24, the trigger beat of a burst that it may open.
  logic [11:0] beat_read;
  logic [11:0] limit_read;
  logic [6:0]  last_read;
  logic [3:0]  desc_read;

  always_comb begin
    beat_read = (|s1_match) ? 12'd0 : 12'd24;
    limit_read = '0;
    last_read = '0;
    desc_read = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (s1_match[d]) begin
        beat_read = beat_read | desc_beats[d];
        limit_read = limit_read | desc_limit[d];
        last_read = last_read | desc_last[d];
        desc_read = desc_read | 4'(d);
      end
    end
  end

  logic                   s2_valid;
  logic                   s2_open;
  logic                   s2_carried;
  logic                   s2_close;
  logic                   s2_hit;
  logic                   s2_gap;
  logic [DESCRIPTORS-1:0] s2_match;
  logic [3:0]             s2_desc;
  logic [11:0]            s2_beat;
  logic [6:0]             s2_last;
  logic                   s2_cross;
  logic                   s2_expiry;
  logic                   s2_limit;
  logic [4:0]             s2_chan;
  logic [31:0]            s2_data;
  logic [31:0]            s2_time;
  logic                   s2_code;
  logic [7:0]             s2_uap;
  logic [63:0]            s2_word;
  logic [8:0]             s2_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_open <= 1'b0;
      s2_carried <= 1'b0;
      s2_close <= 1'b0;
      s2_hit <= 1'b0;
      s2_gap <= 1'b0;
      s2_match <= '0;
      s2_desc <= '0;
      s2_beat <= '0;
      s2_last <= '0;
      s2_cross <= 1'b0;
      s2_expiry <= 1'b0;
      s2_limit <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_open <= s1_open;
      s2_carried <= s1_carried;
      s2_close <= s1_close;
      s2_hit <= s1_hit;
      s2_gap <= s1_gap;
      s2_match <= s1_match & ~reclaim_slot;
      s2_desc <= desc_read;
      s2_beat <= beat_read;
      s2_last <= last_read;
      s2_cross <= beat_read[5:0] == 6'd0;
      s2_expiry <= beat_read == 12'd124;
      s2_limit <= beat_read == limit_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_chan <= s1_chan;
    s2_data <= s1_data;
    s2_time <= s1_time;
    s2_code <= s1_code;
    s2_uap <= s1_uap;
    s2_word <= s1_word;
    s2_index <= s1_index;
  end

  // STAGE 2: DECISION
  logic                   alive_unconf;
  logic                   alive_conf;
  logic                   has_burst;
  logic [DESCRIPTORS-1:0] free_slot;
  logic [3:0]             free_desc;
  logic [DESCRIPTORS-1:0] open_slot;
  logic [3:0]             open_desc;
  logic                   open_request;
  logic [DESCRIPTORS-1:0] spent_vec;
  logic                   spent;
  logic [DESCRIPTORS-1:0] spent_pick;
  logic [3:0]             spent_desc;
  logic [6:0]             spent_page;
  logic [6:0]             spent_last;
  logic                   full;
  logic                   reclaim;
  logic                   open_fire;
  logic                   open_victim;
  logic [6:0]             open_page;
  logic                   open_drop;
  logic                   no_desc;
  logic                   no_burst;
  logic                   expire;
  logic                   confirm;
  logic                   write_request;
  logic                   need_page;
  logic                   shortage;
  logic                   unconf_any;
  logic                   other_any;
  logic [3:0]             youngest_desc;
  logic [6:0]             youngest_page;
  logic                   self_drop;
  logic                   other_expire;
  logic                   other_drop;
  logic                   cut;
  logic                   victim;
  logic [3:0]             victim_desc;
  logic [6:0]             victim_page;
  logic                   give_way;
  logic                   append;
  logic                   write_fire;
  logic [6:0]             write_page;
  logic                   confirmed;
  logic                   closing;

  assign alive_unconf = |(s2_match & unconf_vec);
  assign alive_conf = |(s2_match & conf_vec);
  assign has_burst = alive_unconf || alive_conf;

  always_comb begin
    free_slot = '0;
    free_desc = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (free_vec[d]) begin
        free_slot = '0;
        free_slot[d] = 1'b1;
        free_desc = 4'(d);
      end
    end
  end

  // Spent unconfirmed bursts
  // A packet whose own energy opened the burst ends its sync word by burst beat 92, so a burst still unconfirmed
  // at beat 96 holds energy without an access code. Unconfirmed bursts stay below beat 128, so bits 6 and 5 tell it.
  // A burst opened on energy carried across a gap is spent from its first beat.
  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      spent_vec[d] = unconf_vec[d] && (desc_carried[d] || desc_beats[d][6:5] == 2'b11);
    end
  end

  // Oldest spent and youngest other unconfirmed burst
  // The burst that asks is left out of both choices.
  logic [DESCRIPTORS-1:0][DESCRIPTORS-1:0] older;   // [i][j]: burst i opened before burst j
  logic [DESCRIPTORS-1:0]                  asker;
  logic [DESCRIPTORS-1:0]                  spent_other;
  logic [DESCRIPTORS-1:0]                  unconf_other;
  logic [DESCRIPTORS-1:0]                  young_pick;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      asker[d] = alive_unconf && s2_desc == 4'(d);
    end
    spent_other = spent_vec & ~asker;
    unconf_other = unconf_vec & ~asker;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      spent_pick[d] = spent_other[d];
      young_pick[d] = unconf_other[d];
      for (int e = 0; e < DESCRIPTORS; e++) begin
        if (spent_other[e] && older[e][d]) begin
          spent_pick[d] = 1'b0;
        end
        if (unconf_other[e] && older[d][e]) begin
          young_pick[d] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    spent_desc = '0;
    spent_page = '0;
    spent_last = '0;
    youngest_desc = '0;
    youngest_page = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (spent_pick[d]) begin
        spent_desc = spent_desc | 4'(d);
        spent_page = spent_page | desc_first[d];
        spent_last = spent_last | desc_last[d];
      end
      if (young_pick[d]) begin
        youngest_desc = youngest_desc | 4'(d);
        youngest_page = youngest_page | desc_first[d];
      end
    end
  end

  assign spent = |spent_other;
  assign unconf_any = |unconf_vec;
  assign other_any = |unconf_other;

  // Open
  // With all descriptors used, or with no free page, the oldest spent burst is freed and the new burst takes over
  // its descriptor and first page. Otherwise a shortage takes the first page of the youngest unconfirmed burst, and
  // an open with no unconfirmed burst to take it from is counted as dropped.
  assign open_request = s2_valid && s2_open && !has_burst && capture_enable;
  assign full = !(|free_vec);
  assign reclaim = open_request && spent && (full || !page_ready);
  assign open_fire = open_request && (reclaim || (!full && (page_ready || unconf_any)));
  assign open_victim = open_fire && !reclaim && !page_ready;
  assign open_drop = open_request && !full && !page_ready && !unconf_any;
  assign no_desc = open_request && full && !spent;
  assign reclaim_slot = reclaim ? spent_pick : '0;
  assign open_slot = reclaim ? reclaim_slot : free_slot;
  assign open_desc = reclaim ? spent_desc : free_desc;
  assign open_page = reclaim ? spent_page : (page_ready ? ready_page : youngest_page);

  // Hit without a burst
  // A hit that neither finds a burst nor opens one is a packet that is not stored.
  assign no_burst = s2_valid && s2_hit && !has_burst && !open_fire && capture_enable;

  // Page shortage
  // The oldest spent burst other than the one that needs the page gives its first page, then the youngest other
  // unconfirmed one. Only with no other unconfirmed burst does the burst that needs the page give way itself, and
  // the page is taken before the hit is looked at, so this holds even on its confirming beat.
  assign write_request = has_burst;
  assign need_page = write_request && s2_cross;
  assign shortage = need_page && !page_ready;
  assign other_expire = shortage && spent;
  assign other_drop = shortage && !spent && other_any;
  assign self_drop = shortage && !other_any && alive_unconf;
  assign cut = shortage && !other_any && alive_conf;
  assign write_fire = write_request && (!shortage || other_expire || other_drop);
  assign take = ((open_fire && !reclaim) || need_page) && page_ready;

  // Victims hand their first page over and are released without it.
  assign victim = other_expire || other_drop || open_victim;

  always_comb begin
    victim_desc = youngest_desc;
    victim_page = youngest_page;
    if (other_expire) begin
      victim_desc = spent_desc;
      victim_page = spent_page;
    end
  end

  always_comb begin
    write_page = s2_last;
    if (need_page) begin
      write_page = page_ready ? ready_page : victim_page;
    end
  end

  // Confirm and expire
  // A hit on beat 124 still confirms, and an expiring burst has already stored its beat.
  assign confirm = alive_unconf && s2_hit && !self_drop;
  assign expire = alive_unconf && !s2_hit && (s2_expiry || s2_close) && !self_drop;
  assign confirmed = alive_conf || confirm;

  // Close
  assign closing = (write_fire && confirmed && (s2_close || (alive_conf && s2_limit))) || cut;

  // Confirm values
  // P / 2 is i_hit - 68, and the burst closes at beat P / 2 + 2879, where 2 x beats reaches P + 5760.
  logic [11:0] hit_beat;
  logic [5:0]  half_new;
  logic [11:0] limit_new;

  assign hit_beat = (s2_beat >= 12'd68) ? s2_beat : 12'd68;
  assign half_new = 6'(hit_beat - 12'd68);
  assign limit_new = hit_beat + 12'd2811;

  // Link
  assign link_valid = write_fire && need_page;
  assign link_page = s2_last;
  assign link_next = write_page;

  // OPENING ORDER
  // Every unconfirmed burst has its place, so only an unconfirmed open changes the order, which puts the new burst
  // after all others. Bursts that leave keep their stale bits until they open again.
  assign append = open_fire && !s2_hit;
  assign give_way = reclaim || victim;

  for (genvar i = 0; i < DESCRIPTORS; i++) begin : gen_order
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < DESCRIPTORS; j++) begin : gen_pair
      logic earlier;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          earlier <= 1'b0;
        end else if (append && open_slot[j]) begin
          earlier <= 1'b1;
        end else if (append && open_slot[i]) begin
          earlier <= 1'b0;
        end
      end

      assign older[i][j] = earlier;
      assign older[j][i] = !earlier;
    end
  end

  // SPARE PAGE
  // A reclaimed burst past beat 63 holds a second page that its descriptor no longer names. It goes back to the
  // map through the release walk, which waits for it.
  logic       spare_valid;
  logic [6:0] spare_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_page <= '0;
    end else begin
      spare_valid <= reclaim && spent_last != spent_page;
      spare_page <= spent_last;
    end
  end

  // GAP SWEEP
  // A gap marker stops every open burst in its stage-2 cycle. The sweep then takes one channel a cycle, in channel
  // order: a confirmed burst joins the job queue flagged cut, and an unconfirmed one is freed as expired. The front
  // end opens no burst for 24 us after the marker, so no beat closes or cancels one during the 20 sweep cycles.
  logic                   sweep_active;
  logic [4:0]             sweep_chan;
  logic [DESCRIPTORS-1:0] sweep_match;
  logic [3:0]             sweep_desc;
  logic                   sweep_close;
  logic                   sweep_drop;

  always_comb begin
    sweep_desc = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      sweep_match[d] = sweep_active && (gap_conf_vec[d] || gap_unconf_vec[d]) && desc_chan[d] == sweep_chan;
      if (sweep_match[d]) begin
        sweep_desc = sweep_desc | 4'(d);
      end
    end
  end

  assign sweep_close = |(sweep_match & gap_conf_vec);
  assign sweep_drop = |(sweep_match & gap_unconf_vec);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_chan <= '0;
    end else if (s2_gap) begin
      sweep_active <= 1'b1;
      sweep_chan <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_chan != 5'd19;
      sweep_chan <= sweep_chan + 5'd1;
    end
  end

  // RELEASE WALK
  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_LOAD = 2'd1;
  localparam logic [1:0] WALK_RUN = 2'd2;

  logic [1:0] walk_state;
  logic [3:0] walk_desc;
  logic [6:0] walk_last;
  logic       walk_skip;
  logic       walk_finish;
  logic [3:0] release_desc;

  always_comb begin
    release_desc = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (release_vec[d]) begin
        release_desc = 4'(d);
      end
    end
  end

  assign walk_finish = walk_state == WALK_RUN && !spare_valid && walk_page == walk_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_desc <= '0;
      walk_page <= '0;
      walk_last <= '0;
      walk_skip <= 1'b0;
      give_valid <= 1'b0;
      give_page <= '0;
    end else begin
      give_valid <= spare_valid || (walk_state == WALK_RUN && !walk_skip);
      give_page <= spare_valid ? spare_page : walk_page;
      case (walk_state)
        WALK_IDLE: begin
          if (|release_vec) begin
            walk_desc <= release_desc;
            walk_state <= WALK_LOAD;
          end
        end
        WALK_LOAD: begin
          walk_page <= desc_first[walk_desc];
          walk_last <= desc_last[walk_desc];
          walk_skip <= desc_skip[walk_desc];
          walk_state <= WALK_RUN;
        end
        default: begin
          if (!spare_valid) begin
            walk_page <= walk_next;
            walk_skip <= 1'b0;
          end
          if (walk_finish) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // DESCRIPTOR UPDATE
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : gen_desc
    logic open_here;
    logic beat_here;
    logic victim_here;
    logic done_here;
    logic walk_here;
    logic stop_here;
    logic open_clk;
    logic confirm_clk;
    logic beat_clk;

    assign open_here = open_fire && open_slot[d];
    assign beat_here = s2_match[d];
    assign victim_here = victim && victim_desc == 4'(d);
    assign done_here = done_valid && done_desc == 4'(d) && desc_state[d] == CLOSED;
    assign walk_here = walk_finish && walk_desc == 4'(d);
    assign stop_here = s2_gap && (unconf_vec[d] || conf_vec[d]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_state[d] <= FREE;
        desc_skip[d] <= 1'b0;
        desc_carried[d] <= 1'b0;
      end else begin
        if (open_here) begin
          desc_state[d] <= s2_hit ? CONF : UNCONF;
        end else if (beat_here && closing) begin
          desc_state[d] <= CLOSED;
        end else if (beat_here && confirm) begin
          desc_state[d] <= CONF;
        end else if (beat_here && (expire || self_drop)) begin
          desc_state[d] <= RELEASE;
        end else if (victim_here || done_here) begin
          desc_state[d] <= RELEASE;
        end else if (stop_here) begin
          desc_state[d] <= unconf_vec[d] ? GAP_UNCONF : GAP_CONF;
        end else if (sweep_match[d]) begin
          desc_state[d] <= gap_unconf_vec[d] ? RELEASE : CLOSED;
        end else if (walk_here) begin
          desc_state[d] <= FREE;
        end
        if (open_here) begin
          desc_skip[d] <= 1'b0;
        end else if (victim_here) begin
          desc_skip[d] <= 1'b1;
        end
        if (open_here) begin
          desc_carried[d] <= s2_carried;
        end
      end
    end

    // Fields loaded at open
    btrx_clock_gate u_open_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (open_here),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    logic [4:0]  chan;
    logic [6:0]  first;
    logic [31:0] trigger_time;

    always_ff @(posedge open_clk) begin
      chan <= s2_chan;
      first <= open_page;
      trigger_time <= s2_time;
    end

    assign desc_chan[d] = chan;
    assign desc_first[d] = first;
    assign desc_time[d] = trigger_time;

    // Fields loaded at confirm
    btrx_clock_gate u_confirm_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      ((open_here && s2_hit) || (beat_here && confirm)),
      .test_enable (scan_en),
      .gated_clk   (confirm_clk)
    );

    logic [5:0]  half;
    logic [11:0] limit;
    logic        code;
    logic [7:0]  uap;
    logic [63:0] word;

    always_ff @(posedge confirm_clk) begin
      half <= half_new;
      limit <= limit_new;
      code <= s2_code;
      uap <= s2_uap;
      word <= s2_word;
    end

    assign desc_half[d] = half;
    assign desc_limit[d] = limit;
    assign desc_code[d] = code;
    assign desc_uap[d] = uap;
    assign desc_word[d] = word;

    // Fields loaded on each stored beat, and the cut flag of a burst stopped by a gap
    btrx_clock_gate u_beat_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (open_here || (beat_here && (write_fire || cut)) || (stop_here && conf_vec[d])),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    logic [11:0] beats;
    logic [6:0]  last;
    logic        cut_flag;

    always_ff @(posedge beat_clk) begin
      if (open_here) begin
        beats <= 12'd25;
        last <= open_page;
        cut_flag <= 1'b0;
      end else if (write_fire) begin
        beats <= s2_beat + 12'd1;
        last <= write_page;
      end else begin
        cut_flag <= 1'b1;
      end
    end

    assign desc_beats[d] = beats;
    assign desc_last[d] = last;
    assign desc_cut[d] = cut_flag;
  end

  // LIVE WRITE AND EVENTS
  logic        live_valid;
  logic [11:0] live_addr;
  logic        live_half;
  logic [31:0] live_data;
  logic        queue_push;

  // A reclaimed descriptor is cancelled in the cycle that its new copy request is queued, and the ring cancels only
  // the requests it already holds. A burst that expires on the beat at which another gives way to it is at beat 64,
  // long past its copy, so only the one that gives way is cancelled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      request_valid <= 1'b0;
      cancel_valid <= 1'b0;
      cancel_desc <= '0;
      queue_push <= 1'b0;
      ev_burst <= 1'b0;
      ev_dropped <= 1'b0;
      ev_lost <= 1'b0;
      ev_expired <= '0;
      ev_no_desc <= 1'b0;
      ev_no_burst <= 1'b0;
    end else begin
      live_valid <= write_fire;
      request_valid <= open_fire;
      cancel_valid <= expire || self_drop || give_way || sweep_drop;
      cancel_desc <= reclaim ? spent_desc : (victim ? victim_desc : (sweep_drop ? sweep_desc : s2_desc));
      queue_push <= closing || sweep_close;
      ev_burst <= confirm || (open_fire && s2_hit);
      ev_dropped <= self_drop || other_drop || open_victim || open_drop;
      ev_lost <= cut;
      ev_expired <= 2'(expire || sweep_drop || reclaim) + 2'(other_expire);
      ev_no_desc <= no_desc;
      ev_no_burst <= no_burst;
    end
  end

  always_ff @(posedge clk) begin
    live_addr <= {write_page, s2_beat[5:1]};
    live_half <= s2_beat[0];
    live_data <= s2_data;
    request_index <= s2_index;
    request_page <= open_page;
    request_desc <= open_desc;
  end

  // WRITE PATH
  // Live beats and copied beats come from different ring slots, so at most one is valid.
  assign write_valid = live_valid || copy_valid;
  assign write_addr = live_valid ? live_addr : copy_addr;
  assign write_half = live_valid ? live_half : copy_half;
  assign write_data = live_valid ? live_data : copy_data;

  // JOB QUEUE IN ORDER OF CLOSING
  logic [DESCRIPTORS-1:0][3:0] queue_desc;
  logic [3:0]                  queue_head;
  logic [3:0]                  queue_tail;
  logic [3:0]                  queue_count;
  logic [3:0]                  close_desc;
  logic                        queue_pop;

  always_ff @(posedge clk) begin
    close_desc <= sweep_close ? sweep_desc : s2_desc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 4'(DESCRIPTORS - 1)) ? 4'd0 : queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 4'(DESCRIPTORS - 1)) ? 4'd0 : queue_head + 4'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_desc[queue_tail] <= close_desc;
    end
  end

  // JOB REGISTER
  // The job waits until its burst's pre-trigger copy has left the ring, then takes three cycles
  // to read the descriptor, form N and the start time, and carry the time into its upper bits.
  localparam logic [1:0] JOB_IDLE = 2'd0;
  localparam logic [1:0] JOB_READ = 2'd1;
  localparam logic [1:0] JOB_SUM = 2'd2;
  localparam logic [1:0] JOB_CARRY = 2'd3;

  logic [1:0]  job_state;
  logic [11:0] job_beats;
  logic [5:0]  job_half;
  logic [1:0]  job_adjust;
  logic [6:0]  time_offset;
  logic [9:0]  time_low;

  assign queue_pop = job_state == JOB_IDLE && !job_valid && queue_count != 4'd0
                  && !copy_pending[queue_desc[queue_head]];
  // Start time is the trigger beat's time less 24 plus P / 2, an offset from -24 to 31.
  assign time_offset = {1'b0, job_half} - 7'd24;
  assign time_low = {2'b00, job_time[7:0]} + {{3{time_offset[6]}}, time_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      job_valid <= 1'b0;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          if (queue_pop) begin
            job_state <= JOB_READ;
          end
        end
        JOB_READ: begin
          job_state <= JOB_SUM;
        end
        JOB_SUM: begin
          job_state <= JOB_CARRY;
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
      if (job_state == JOB_CARRY) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (job_state)
      JOB_IDLE: begin
        if (queue_pop) begin
          job_desc <= queue_desc[queue_head];
        end
      end
      JOB_READ: begin
        job_page <= desc_first[job_desc];
        job_chan <= desc_chan[job_desc];
        job_code <= desc_code[job_desc];
        job_uap <= desc_uap[job_desc];
        job_cut <= desc_cut[job_desc];
        job_time <= desc_time[job_desc];
        job_beats <= desc_beats[job_desc];
        job_half <= desc_half[job_desc];
      end
      JOB_SUM: begin
        job_start <= {6'd0, job_half, 1'b0};
        job_count <= {job_beats, 1'b0} - {6'd0, job_half, 1'b0};
        job_time[7:0] <= time_low[7:0];
        job_adjust <= time_low[9:8];
      end
      default: begin
        job_time[31:8] <= job_time[31:8] + {{22{job_adjust[1]}}, job_adjust};
      end
    endcase
  end

  // SYNC WORD OF THE DEMODULATOR'S JOB
  // The slicer aligns the record with the word read straight from the job's descriptor, which keeps it until the
  // record has left and the demodulator reports the job done. A job register would only copy it.
  assign done_word = desc_word[done_desc];

endmodule
