module plb_sweep_tb;
  import plb_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;               // the partition's own default
  localparam int LATE_WORDS = 7;          // words a receiver takes after its ready falls
  localparam int STORE_TRIP = 2;          // edges from a load request's sample to its first word, unwaited
  localparam int WLOAD_TRIP = 5;          // the partition's count for such a word
  localparam int FALL_LIMIT = 16;         // edges from ctl_start to the fall of a held ctl_done
  localparam int PASS_LIMIT = 150000;     // edges from ctl_start to ctl_done
  localparam int LATE_PARTICLES = 480;

  // PORTS

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic win_req_valid;
  logic win_req_ready = 1'b0;
  logic [10:0] win_req_first;
  logic [8:0] win_req_count;
  logic win_req_held;
  logic win_rsp_valid = 1'b0;
  logic [63:0] win_rsp_data = '0;
  logic win_rsp_held = 1'b0;
  logic win_rsp_first = 1'b0;
  logic win_rsp_waited = 1'b0;
  logic win_row_valid;
  logic win_row_ready = 1'b0;
  logic [5:0] win_row_index;
  logic win_bound_valid = 1'b0;
  logic [107:0] win_bound = '0;
  logic lst_valid;
  logic lst_ready = 1'b0;
  logic [63:0] lst_data;
  logic [1:0] ctl_id = 2'd0;
  logic ctl_start = 1'b0;
  logic [19:0] ctl_radius_sq = '0;
  logic ctl_done;
  logic [31:0] ctl_pairs;
  logic ctl_overflow;
  logic [7:0] ctl_wload_max;
  logic bist_done;
  logic [2:0] bist_fail;

  plb_sweep dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_req_valid   (win_req_valid),
    .win_req_ready   (win_req_ready),
    .win_req_first   (win_req_first),
    .win_req_count   (win_req_count),
    .win_req_held    (win_req_held),
    .win_rsp_valid   (win_rsp_valid),
    .win_rsp_data    (win_rsp_data),
    .win_rsp_held    (win_rsp_held),
    .win_rsp_first   (win_rsp_first),
    .win_rsp_waited  (win_rsp_waited),
    .win_row_valid   (win_row_valid),
    .win_row_ready   (win_row_ready),
    .win_row_index   (win_row_index),
    .win_bound_valid (win_bound_valid),
    .win_bound       (win_bound),
    .lst_valid       (lst_valid),
    .lst_ready       (lst_ready),
    .lst_data        (lst_data),
    .ctl_id          (ctl_id),
    .ctl_start       (ctl_start),
    .ctl_radius_sq   (ctl_radius_sq),
    .ctl_done        (ctl_done),
    .ctl_pairs       (ctl_pairs),
    .ctl_overflow    (ctl_overflow),
    .ctl_wload_max   (ctl_wload_max),
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (14'd0),
    .scan_out        ()
  );

  // RUN SETTINGS

  int seed = 1;
  real clk_period = 0.9375;
  realtime watchdog_ns = 2000000.0;
  prng rng;                               // pass contents and settings
  prng timing;                            // answer times and readies

  // CLOCK

  initial begin : clock_main
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", clk_period));
    next_edge = 0.0;
    forever begin
      next_edge += clk_period / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // WATCHDOG

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // PASS PLANS

  // One pass as the top gives it: its sorted store, row boundaries and
  // radius, and how the top answers and throttles the partition meanwhile.
  class pass_plan;
    string name;
    pass_expect expect_pass;
    int start_gap = 1;            // edges from the ctl_done rise seen to ctl_start
    bit drop_row_ready = 1'b0;    // lowered at that rise, into this pass
    bit drop_req_ready = 1'b0;
    int row_latency_low = 2;
    int row_latency_high = 6;
    int row_gap_high = 1;         // edges between two row answers, at most
    int load_delay_percent = 0;   // load requests that wait at the store
    int load_delay_high = 0;
    int word_gap_percent = 0;
    int row_ready_low = 0;        // percent of edges that start a low run
    int req_ready_low = 0;
    int list_ready_low = 0;
  endclass

  // TOP SIDE

  typedef enum {T_IDLE, T_FALL, T_RUN, T_DONE} top_state_t;

  typedef struct {
    int row;
    longint due;
  } row_request_t;

  typedef struct {
    int first;
    int count;
    bit held;
    longint arrival;
    int delay;
  } load_request_t;

  top_state_t top_state = T_IDLE;
  longint cycle = 0;
  longint reset_cycle = 0;
  longint start_at = -1;
  longint start_cycle = 0;
  pass_plan plans[$];
  pass_plan current;
  pass_plan next_plan;
  stream_checker list_check;
  int passes_checked = 0;
  int pass_words = 0;
  int pass_first_error = 0;               // error count at the pass's start
  bit unwaited_load = 1'b0;

  row_request_t row_queue[$];
  load_request_t load_queue[$];
  int word_index = 0;                     // next word of the oldest load request
  longint last_word = 0;
  longint next_bound = 0;

  int row_low_left = 0;
  int req_low_left = 0;
  int list_low_left = 0;
  int row_late = 0;                       // words taken since the ready fell
  int req_late = 0;
  int list_late = 0;

  function automatic void finish_run();
    $display("%0d passes checked, %0d clk cycles", passes_checked, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1);
    end
  endfunction

  function automatic string pass_tag();
    if (current == null)
      return $sformatf("partition %0d before its first pass", ctl_id);
    return $sformatf("partition %0d pass %0d (%s)", ctl_id, passes_checked, current.name);
  endfunction

  function automatic int home_partition(pass_expect p, int i);
    return p.sorted_cell[i] >> 7;
  endfunction

  // Boundaries and store words come from the pass in place now, so an answer
  // owed to an old pass carries the new pass's data.
  function automatic logic [107:0] row_bounds(int row);
    logic [107:0] b = '0;
    if (current != null)
      for (int x = 0; x <= 8; x++) begin
        int value = current.expect_pass.start[8 * row + x];
        b[12 * x +: 12] = value[11:0];
      end
    return b;
  endfunction

  function automatic record_t store_word(int index);
    if (current == null || index >= current.expect_pass.n)
      return '0;
    return current.expect_pass.sorted_rec[index];
  endfunction

  function automatic int words_owed();
    int total = 0;
    foreach (load_queue[k])
      total += load_queue[k].count;
    return total - word_index;
  endfunction

  function automatic bit ready_next(inout int low_left, input int percent);
    if (low_left > 0) begin
      low_left--;
      return 1'b0;
    end
    if (percent > 0 && timing.chance(percent)) begin
      low_left = timing.range(0, 15);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // End of a pass at the rise of ctl_done: nothing owed, and the lists equal
  // the reference pairs of the partition's home rows.
  function automatic void finish_pass();
    pass_expect p = current.expect_pass;
    int id = int'(ctl_id);
    int expected = 0;
    int missing = 0;
    int foreign = 0;
    string tag = pass_tag();

    if (row_queue.size() != 0)
      fail($sformatf("%s: ctl_done rose with %0d row answers owed", tag, row_queue.size()));
    if (words_owed() != 0)
      fail($sformatf("%s: ctl_done rose with %0d window words owed", tag, words_owed()));
    if (list_check.in_list)
      fail($sformatf("%s: ctl_done rose inside a list", tag));

    foreach (p.pairs[key]) begin
      if (home_partition(p, key >> 11) != id)
        continue;
      expected++;
      if (!list_check.got.exists(key)) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("%s: pair (%0d, %0d) missing", tag, key >> 11, key & 2047));
      end
    end
    foreach (list_check.got[key])
      if (p.pairs.exists(key) && home_partition(p, key >> 11) != id) begin
        foreign++;
        if (foreign <= 5)
          fail($sformatf("%s: pair (%0d, %0d) belongs to partition %0d", tag, key >> 11, key & 2047,
                         home_partition(p, key >> 11)));
      end
    if (missing != 0 || foreign != 0 || list_check.wrong_pairs != 0 || list_check.got.num() != expected)
      fail($sformatf("%s: %0d pairs listed, expected %0d (%0d missing, %0d not of the pass, %0d of another partition)",
                     tag, list_check.got.num(), expected, missing, list_check.wrong_pairs, foreign));

    if (ctl_pairs != expected)
      fail($sformatf("%s: ctl_pairs %0d, expected %0d", tag, ctl_pairs, expected));
    if (ctl_overflow !== p.overflow[id])
      fail($sformatf("%s: ctl_overflow %0d, expected %0d", tag, ctl_overflow, p.overflow[id]));
    if (ctl_wload_max != (unwaited_load ? 8'(WLOAD_TRIP) : 8'd0))
      fail($sformatf("%s: ctl_wload_max %0d, expected %0d", tag, ctl_wload_max,
                     unwaited_load ? WLOAD_TRIP : 0));

    $display("%s: %0d particles, %0d pairs in %0d list words, %0d cycles, %0d errors", tag, p.n, expected,
             pass_words, cycle - start_cycle, error_count - pass_first_error);
    passes_checked++;
  endfunction

  always @(posedge clk) begin : top_side
    cycle++;
    if (!rst_n) begin
      top_state = T_IDLE;
      reset_cycle = cycle;
      start_at = -1;
      current = null;
      next_plan = null;
      row_queue.delete();
      load_queue.delete();
      word_index = 0;
      row_low_left = 0;
      req_low_left = 0;
      list_low_left = 0;
      row_late = 0;
      req_late = 0;
      list_late = 0;
      win_req_ready <= 1'b0;
      win_row_ready <= 1'b0;
      lst_ready <= 1'b0;
      win_rsp_valid <= 1'b0;
      win_bound_valid <= 1'b0;
      ctl_start <= 1'b0;
    end else begin
      // PASS CONTROL
      case (top_state)
        T_IDLE: begin
          if (ctl_done && cycle - reset_cycle > 3)
            fail($sformatf("%s: ctl_done high after reset", pass_tag()));
          if (start_at < 0 && plans.size() != 0 && cycle - reset_cycle > 8) begin
            next_plan = plans.pop_front();
            ctl_radius_sq <= next_plan.expect_pass.radius_sq;
            start_at = cycle + 2;
          end
        end
        T_FALL: begin
          if (!ctl_done)
            top_state = T_RUN;
          else if (cycle - start_cycle == longint'(FALL_LIMIT))
            fail($sformatf("%s: ctl_done still high %0d edges after ctl_start", pass_tag(), FALL_LIMIT));
        end
        T_RUN: begin
          if (ctl_done) begin
            finish_pass();
            top_state = T_DONE;
            if (plans.size() != 0) begin
              next_plan = plans.pop_front();
              ctl_radius_sq <= next_plan.expect_pass.radius_sq;
              start_at = cycle + longint'(next_plan.start_gap);
              if (next_plan.drop_row_ready)
                row_low_left = timing.range(1, 12);
              if (next_plan.drop_req_ready)
                req_low_left = timing.range(1, 12);
            end
          end else if (cycle - start_cycle > longint'(PASS_LIMIT)) begin
            fail($sformatf("%s: no ctl_done %0d edges after ctl_start", pass_tag(), PASS_LIMIT));
            $display("%s: no ctl_done %0d edges after ctl_start, %0d errors in the pass", pass_tag(), PASS_LIMIT,
                     error_count - pass_first_error);
            finish_run();
          end
        end
        default: begin
          if (!ctl_done)
            fail($sformatf("%s: ctl_done fell before ctl_start", pass_tag()));
        end
      endcase

      if (cycle == start_at) begin
        ctl_start <= 1'b1;
        current = next_plan;
        next_plan = null;
        list_check = new(current.expect_pass, $sformatf("partition %0d pass %0d list", ctl_id, passes_checked));
        start_cycle = cycle;
        start_at = -1;
        top_state = T_FALL;
        unwaited_load = 1'b0;
        pass_words = 0;
        pass_first_error = error_count;
      end else begin
        ctl_start <= 1'b0;
      end

      // ROW REQUESTS
      if (win_row_ready)
        row_late = 0;
      else if (win_row_valid)
        row_late++;
      if (win_row_valid) begin
        int z;
        int latency;
        z = int'(win_row_index[5:3]);
        latency = 2;
        if (current != null)
          latency = timing.range(current.row_latency_low, current.row_latency_high);
        if (row_late > LATE_WORDS)
          fail($sformatf("%s: row request %0d words after win_row_ready fell", pass_tag(), row_late));
        if (top_state == T_IDLE)
          fail($sformatf("%s: row request for row %0d", pass_tag(), win_row_index));
        else if (ctl_done && top_state != T_RUN)
          fail($sformatf("%s: row request for row %0d while ctl_done is high", pass_tag(), win_row_index));
        if (z != 2 * ctl_id && z != 2 * ctl_id + 1 && z != (2 * ctl_id + 2) % 8)
          fail($sformatf("%s: row %0d is in no neighborhood of the partition", pass_tag(), win_row_index));
        row_queue.push_back('{row: int'(win_row_index), due: cycle + longint'(latency)});
      end

      // LOAD REQUESTS
      if (win_req_ready)
        req_late = 0;
      else if (win_req_valid)
        req_late++;
      if (win_req_valid) begin
        int count;
        int delay;
        count = int'(win_req_count);
        delay = 0;
        if (req_late > LATE_WORDS)
          fail($sformatf("%s: load request %0d words after win_req_ready fell", pass_tag(), req_late));
        if (top_state == T_IDLE)
          fail($sformatf("%s: load request of %0d at %0d", pass_tag(), count, win_req_first));
        else if (ctl_done && top_state != T_RUN)
          fail($sformatf("%s: load request of %0d at %0d while ctl_done is high", pass_tag(), count,
                         win_req_first));
        if (count == 0 || (win_req_held && count > LANES))
          fail($sformatf("%s: load request of %0d particles, held %0d", pass_tag(), count, win_req_held));
        else if (current != null && int'(win_req_first) + count > current.expect_pass.n)
          fail($sformatf("%s: load request %0d to %0d past the pass's %0d particles", pass_tag(),
                         win_req_first, int'(win_req_first) + count - 1, current.expect_pass.n));
        if (current != null && current.load_delay_percent > 0)
          if (timing.chance(current.load_delay_percent))
            delay = timing.range(1, current.load_delay_high);
        if (count != 0)
          load_queue.push_back('{first: int'(win_req_first), count: count, held: win_req_held, arrival: cycle,
                                 delay: delay});
      end

      // LIST WORDS
      if (lst_ready)
        list_late = 0;
      else if (lst_valid)
        list_late++;
      if (lst_valid) begin
        if (list_late > LATE_WORDS)
          fail($sformatf("%s: list word %0d words after lst_ready fell", pass_tag(), list_late));
        if (top_state != T_RUN)
          fail($sformatf("%s: list word %016x while ctl_done is high", pass_tag(), lst_data));
        else begin
          // The checker takes each word as a beat of its own, so its
          // messages count words.
          list_check.beats++;
          pass_words++;
          list_check.word(lst_data, 1'b0);
        end
      end

      // ROW ANSWERS
      if (row_queue.size() != 0 && row_queue[0].due <= cycle && cycle >= next_bound) begin
        win_bound_valid <= 1'b1;
        win_bound <= row_bounds(row_queue[0].row);
        void'(row_queue.pop_front());
        next_bound = cycle + 1;
        if (current != null)
          next_bound = cycle + longint'(timing.range(1, current.row_gap_high));
      end else begin
        win_bound_valid <= 1'b0;
      end

      // LOAD ANSWERS
      win_rsp_valid <= 1'b0;
      if (load_queue.size() != 0) begin
        load_request_t head;
        longint ideal;
        longint due;
        bit gap;
        head = load_queue[0];
        ideal = word_index == 0 ? head.arrival + longint'(STORE_TRIP) : last_word + 1;
        due = word_index == 0 ? ideal + longint'(head.delay) : ideal;
        gap = 1'b0;
        if (current != null && current.word_gap_percent > 0)
          gap = timing.chance(current.word_gap_percent);
        if (cycle >= due && !gap) begin
          win_rsp_valid <= 1'b1;
          win_rsp_data <= store_word(head.first + word_index);
          win_rsp_held <= head.held;
          win_rsp_first <= word_index == 0;
          win_rsp_waited <= cycle > ideal;
          if (word_index == 0 && !head.held && cycle == ideal)
            unwaited_load = 1'b1;
          last_word = cycle;
          word_index++;
          if (word_index == head.count) begin
            void'(load_queue.pop_front());
            word_index = 0;
          end
        end
      end

      // READIES
      win_row_ready <= ready_next(row_low_left, current == null ? 0 : current.row_ready_low);
      win_req_ready <= ready_next(req_low_left, current == null ? 0 : current.req_ready_low);
      lst_ready <= ready_next(list_low_left, current == null ? 0 : current.list_ready_low);
    end
  end

  // STIMULUS

  typedef enum {D_LATE, D_UNIFORM, D_FOUR, D_CROWDED, D_EMPTY_ROWS, D_ONE_ROW, D_OVERFLOW, D_ONE_CELL,
                D_HOME, D_ELSEWHERE, D_PAIR} dist_t;

  // One particle in home row (y 0, z 2p + 1) whose neighborhood holds about
  // 240 particles in row (y 0, z 2p + 2), at x 2 to 6, where its stream never
  // goes. The load is long, and the loader walks the empty home rows after
  // it while the set's short stream ends. Rows 5 and 7 of z 2p hold the
  // others.
  function automatic void late_counts(int id, ref int count[CELLS]);
    int near = rng.range(10, 29);
    int crowd = rng.range(200 > 230 - near ? 200 : 230 - near, 249 < 254 - near ? 249 : 254 - near);
    int z = 2 * id;
    foreach (count[c])
      count[c] = 0;
    for (int k = 0; k < LATE_PARTICLES - 1; k++) begin
      int c;
      if (k < near)
        c = cell_number(rng.below(2), 7, z);
      else if (k < near + crowd)
        c = cell_number(rng.below(4), 5, z);
      else
        c = cell_number(2 + rng.below(5), 0, z + 2);
      count[c]++;
    end
    count[cell_number(0, 0, z + 1)] = 1;
  endfunction

  function automatic pass_expect make_pass(dist_t kind, int id, int particles, logic [19:0] radius);
    int count[CELLS];
    record_t recs[$];
    pass_expect p = new();
    foreach (count[c])
      count[c] = 0;
    case (kind)
      D_LATE:
        late_counts(id, count);
      D_UNIFORM:
        for (int k = 0; k < particles; k++)
          count[rng.below(CELLS)]++;
      D_FOUR:
        foreach (count[c])
          count[c] = 4;
      D_CROWDED:
        for (int left = particles; left > 0;) begin
          int c = rng.below(CELLS);
          int m = rng.range(9, 20);
          if (m > left)
            m = left;
          count[c] += m;
          left -= m;
        end
      D_EMPTY_ROWS: begin
        bit used[64];
        foreach (used[r])
          used[r] = rng.chance(40);
        used[16 * id + rng.below(16)] = 1'b1;
        for (int k = 0; k < particles;) begin
          int c = rng.below(CELLS);
          if (used[c >> 3]) begin
            count[c]++;
            k++;
          end
        end
      end
      D_ONE_ROW: begin
        int row = 16 * id + rng.below(16);
        for (int k = 0; k < particles; k++)
          count[8 * row + rng.below(8)]++;
      end
      D_OVERFLOW: begin
        int row = 16 * id + rng.below(16);
        for (int r = 0; r < 64; r++)
          count[8 * r + rng.below(8)]++;
        for (int k = 64; k < particles; k++)
          count[8 * row + rng.below(8)]++;
      end
      D_ONE_CELL:
        count[128 * id + rng.below(128)] = particles;
      D_HOME:
        for (int k = 0; k < particles; k++)
          count[128 * id + rng.below(128)]++;
      D_ELSEWHERE:
        for (int k = 0; k < particles; k++)
          count[(128 * (id + 1 + rng.below(3)) + rng.below(128)) % CELLS]++;
      default: begin
        int c = 128 * id + rng.below(128);
        int partner = cell_number((c & 7) + 1, (c >> 3) & 7, c >> 6);
        count[c] = 1;
        count[partner] += particles - 1;
      end
    endcase
    particles_by_count(rng, count, 1'b1, 1'b1, recs);
    foreach (recs[k])
      p.arrival.push_back(recs[k]);
    p.radius_sq = radius;
    p.pass_number = 0;
    p.compute();
    return p;
  endfunction

  function automatic pass_plan plan(string name, pass_expect p);
    pass_plan result = new();
    result.name = name;
    result.expect_pass = p;
    return result;
  endfunction

  // Row answers 20 to 40 edges after their request
  function automatic void late_rows(pass_plan result);
    result.row_latency_low = 20;
    result.row_latency_high = 40;
  endfunction

  function automatic void random_timing(pass_plan result);
    if (rng.chance(50))
      late_rows(result);
    else begin
      result.row_latency_low = rng.range(1, 4);
      result.row_latency_high = result.row_latency_low + rng.range(0, 8);
    end
    result.row_gap_high = rng.range(1, 3);
    result.load_delay_percent = rng.chance(50) ? rng.range(5, 40) : 0;
    result.load_delay_high = rng.range(1, 30);
    result.word_gap_percent = rng.chance(50) ? rng.range(5, 30) : 0;
    result.row_ready_low = rng.chance(50) ? rng.range(2, 20) : 0;
    result.req_ready_low = rng.chance(50) ? rng.range(2, 20) : 0;
    result.list_ready_low = rng.chance(70) ? rng.range(5, 40) : 0;
    result.drop_row_ready = rng.chance(50);
    result.drop_req_ready = rng.chance(50);
  endfunction

  // The long load's words come with gaps, as they do while other partitions
  // read the same banks.
  function automatic pass_plan late_pass(int id, string name, int latency_low, int latency_high, int gap_percent);
    pass_plan result = plan({"late load, ", name}, make_pass(D_LATE, id, LATE_PARTICLES, 20'h10000));
    result.row_latency_low = latency_low;
    result.row_latency_high = latency_high;
    result.word_gap_percent = gap_percent;
    return result;
  endfunction

  // Started as soon as the pass ahead is done, with both readies low at that
  // rise
  function automatic pass_plan behind_pass(int id, dist_t kind, int particles, logic [19:0] radius);
    pass_plan result = plan("behind it", make_pass(kind, id, particles, radius));
    result.drop_row_ready = 1'b1;
    result.drop_req_ready = 1'b1;
    return result;
  endfunction

  function automatic void add_passes(int id);
    dist_t kinds[$] = '{D_UNIFORM, D_CROWDED, D_EMPTY_ROWS, D_ONE_ROW, D_OVERFLOW, D_ONE_CELL, D_HOME, D_PAIR};
    int sizes[$] = '{2048, 320, 480, 300, 560, 200, 640, 40};
    logic [19:0] radii[$] = '{20'd62500, 20'hFFFFF, 20'd150000, 20'd40000, 20'h10000, 20'd5000, 20'd90000, 20'd0,
                              20'd4000, 20'd20000};
    pass_plan late;
    pass_plan next;

    // late row answers, readies high
    plans.push_back(late_pass(id, "rows 20 to 40", 20, 40, 50));
    plans.push_back(behind_pass(id, D_UNIFORM, LATE_PARTICLES, 20'h10000));

    // readies lowered at random, list back-pressure
    late = late_pass(id, "rows 20 to 40, readies low", 20, 40, 30);
    late.drop_row_ready = 1'b1;
    late.row_ready_low = 10;
    late.req_ready_low = 10;
    late.list_ready_low = 30;
    next = behind_pass(id, D_UNIFORM, LATE_PARTICLES, 20'h10000);
    next.drop_req_ready = 1'b0;
    late_rows(next);
    plans.push_back(late);
    plans.push_back(next);

    // fast row answers
    next = behind_pass(id, D_FOUR, 2048, 20'd62500);
    next.drop_row_ready = 1'b0;
    plans.push_back(late_pass(id, "fast rows", 1, 3, 50));
    plans.push_back(next);

    // waited loads as well as gaps
    late = late_pass(id, "rows 30 to 40, waited loads", 30, 40, 20);
    late.load_delay_percent = 50;
    late.load_delay_high = 20;
    late.drop_req_ready = 1'b1;
    next = behind_pass(id, D_UNIFORM, 2048, 20'h10000);
    random_timing(next);
    next.drop_row_ready = 1'b1;
    next.drop_req_ready = 1'b1;
    plans.push_back(late);
    plans.push_back(next);

    // load words at full rate
    plans.push_back(late_pass(id, "rows 20 to 40, no gaps", 20, 40, 0));
    plans.push_back(behind_pass(id, D_UNIFORM, LATE_PARTICLES, 20'h10000));

    // nothing in the home rows, late row answers
    next = plan("empty home rows, rows 20 to 40", make_pass(D_ELSEWHERE, id, 600, 20'h10000));
    late_rows(next);
    next.drop_row_ready = 1'b1;
    plans.push_back(next);

    // random passes, one of them started late
    for (int k = 0; k < 7; k++) begin
      int pick = rng.below(kinds.size());
      next = plan($sformatf("random %0d", k), make_pass(kinds[pick], id, sizes[pick], radii[rng.below(radii.size())]));
      random_timing(next);
      if (k == 3)
        next.start_gap = rng.range(2, 40);
      plans.push_back(next);
    end
  endfunction

  // RUN

  task automatic reset_partition(int id);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2)
      @(negedge clk);
    ctl_id = 2'(id);
    repeat (6)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    if (ctl_done !== 1'b0)
      fail($sformatf("partition %0d: ctl_done is %b after reset", id, ctl_done));
  endtask

  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    timing = new(longint'(seed) * 64'd1000 + 64'd3);
    for (int id = 0; id < 4; id++) begin
      reset_partition(id);
      add_passes(id);
      do
        @(negedge clk);
      while (plans.size() != 0 || start_at >= 0 || top_state != T_DONE);

      // ctl_done held, and nothing sent, while the top waits
      repeat (300)
        @(negedge clk);
      if (top_state != T_DONE || !ctl_done)
        fail($sformatf("partition %0d: ctl_done not held after the last pass", id));
    end
    finish_run();
  end

endmodule
