// =============================================================================
// tb_blkbuf.sv : block buffer against a cycle model of its rules
// =============================================================================
`timescale 1ns/1ps
module tb_blkbuf;

  import fde_pkg::*;

  localparam int WORDS      = 256;
  localparam int DEPTH      = 4;
  localparam int MAX_IDS    = 8192;
  localparam int MAX_ERRORS = 20;

  // Word t of window n carries (256 n + t) times an odd constant, so a word
  // names its window and its place, and every data bit toggles.
  localparam logic [31:0] SPREAD   = 32'h9e3779b1;
  localparam logic [31:0] UNSPREAD = 32'h0e8b2f51;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               clear = 1'b0;
  logic               win_valid = 1'b0;
  logic               win_first = 1'b0;
  logic               win_last = 1'b0;
  logic               win_pkt_first = 1'b0;
  logic [DRIFT_W-1:0] win_drift = '0;
  logic [31:0]        win_word = '0;
  logic               rd_ready;
  logic               rd_pkt_first;
  logic [DRIFT_W-1:0] rd_drift;
  logic               rd_start = 1'b0;
  logic               out_valid;
  logic               out_first;
  logic [31:0]        out_word;

  fde_block_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .win_valid     (win_valid),
    .win_first     (win_first),
    .win_last      (win_last),
    .win_pkt_first (win_pkt_first),
    .win_drift     (win_drift),
    .win_word      (win_word),
    .rd_ready      (rd_ready),
    .rd_pkt_first  (rd_pkt_first),
    .rd_drift      (rd_drift),
    .rd_start      (rd_start),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_word      (out_word)
  );

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Window contents
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] word_of(int id, int index);
    return (32'(id) * 32'd256 + 32'(index)) * SPREAD;
  endfunction

  function automatic logic [31:0] mix(int id);
    return 32'(id) * 32'h85ebca6b ^ 32'h5bd1e995;
  endfunction

  function automatic logic pkt_of(int id);
    logic [31:0] bits;
    bits = mix(id);
    return bits[20];
  endfunction

  function automatic logic [DRIFT_W-1:0] drift_of(int id);
    logic [31:0] bits;
    bits = mix(id);
    return bits[31 -: DRIFT_W];
  endfunction

  int seed;
  int seed_state;
  int errors = 0;
  int checks = 0;
  int cycle  = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("cycle %0d: %s", cycle, text);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  // The model keeps windows by number. The queue is a plain first-in first-out
  // list whose head flags are read directly. Region numbers are not modelled,
  // because the ports never show them.
  int q_id    [DEPTH];
  bit q_first [DEPTH];
  bit q_last  [DEPTH];
  int q_count = 0;
  bit m_dropping = 1'b0;

  int m_done [2];
  int m_done_count = 0;

  bit m_reading = 1'b0;
  int m_read_id = 0;
  int m_read_pos = 0;

  bit m_filling = 1'b0;
  bit m_behind = 1'b0;
  int m_fill_id = 0;
  int m_fill_pos = 0;

  bit m_macro_valid = 1'b0;
  int m_macro_id = 0;
  int m_macro_pos = 0;
  bit m_out_valid = 1'b0;
  int m_out_id = 0;
  int m_out_pos = 0;

  bit m_rst_d = 1'b0;

  // events counted by the model
  int depth_cycles [DEPTH+1];
  int overflows    = 0;
  int behind_fills = 0;
  int stalls       = 0;
  int restarts     = 0;
  int discards     = 0;
  int follow_queue = 0;
  int follow_input = 0;
  int completed    = 0;

  function automatic bit m_ready();
    return m_done_count > 0 && (!m_reading || m_read_pos == WORDS - 1);
  endfunction

  function automatic int m_free();
    return 2 - m_done_count - int'(m_reading) - int'(m_filling && !m_behind);
  endfunction

  task automatic model_reset();
    q_count       = 0;
    m_dropping    = 1'b0;
    m_done_count  = 0;
    m_reading     = 1'b0;
    m_filling     = 1'b0;
    m_behind      = 1'b0;
    m_macro_valid = 1'b0;
    m_out_valid   = 1'b0;
  endtask

  task automatic model_step();
    bit ok;
    bit write;
    bit discard;
    bit pop;
    bit done;
    bit take;
    bit behind;
    bit push;
    bit dropping;
    bit overflow;
    int index;
    int kept;
    int head_id;
    bit head_first;

    // output: address, macro, register
    m_out_valid   = m_macro_valid;
    m_out_id      = m_macro_id;
    m_out_pos     = m_macro_pos;
    m_macro_valid = m_reading;
    m_macro_id    = m_read_id;
    m_macro_pos   = m_read_pos;

    // head of the queue: write, discard or wait
    ok         = 1'b0;
    discard    = 1'b0;
    index      = 0;
    behind     = m_behind;
    head_id    = q_id[0];
    head_first = q_first[0];
    if (q_count > 0) begin
      if (head_first) begin
        if (m_filling) begin
          ok = 1'b1;
        end
        else if (m_free() > 0) begin
          ok     = 1'b1;
          behind = 1'b0;
        end
        else if (m_reading) begin
          ok     = 1'b1;
          behind = 1'b1;
        end
      end
      else begin
        index   = m_fill_pos;
        ok      = m_filling;
        discard = !m_filling;
      end
      if (ok && m_reading && (m_read_pos % 2) == (index % 2)) begin
        ok = 1'b0;
        stalls++;
      end
    end
    write = ok;
    pop   = write || discard;
    done  = write && q_last[0] && index == WORDS - 1;
    take  = rd_start && m_ready();

    // input queue
    push     = win_valid && (!m_dropping || win_first);
    dropping = m_dropping && !(win_valid && win_first);
    kept     = q_count - int'(pop);
    overflow = 1'b0;
    if (push && kept == DEPTH) begin
      overflow = 1'b1;
      kept     = 0;
      dropping = !win_first;
      push     = win_first;
    end

    if (clear) begin
      q_count    = 0;
      m_dropping = 1'b0;
      m_filling  = 1'b0;
    end
    else begin
      if (pop && !overflow) begin
        for (int s = 0; s < DEPTH - 1; s++) begin
          q_id[s]    = q_id[s+1];
          q_first[s] = q_first[s+1];
          q_last[s]  = q_last[s+1];
        end
      end
      if (push) begin
        q_id[kept]    = int'((win_word * UNSPREAD) >> 8);
        q_first[kept] = win_first;
        q_last[kept]  = win_last;
      end
      if (pop && !overflow && q_count > 1)
        follow_queue++;
      if (pop && !overflow && q_count == 1 && push)
        follow_input++;
      q_count    = kept + int'(push);
      m_dropping = dropping;
      overflows += int'(overflow);
      discards  += int'(discard);

      if (overflow) begin
        m_filling = 1'b0;
      end
      else if (write) begin
        if (head_first) begin
          restarts     += int'(m_filling);
          behind_fills += int'(behind && !m_filling);
          m_fill_id     = head_id;
          m_behind      = behind;
        end
        m_fill_pos = index + 1;
        m_filling  = !done;
        if (done) begin
          m_done[m_done_count] = m_fill_id;
          m_done_count++;
          completed++;
        end
      end
    end

    // read engine
    if (take) begin
      m_read_id = m_done[0];
      m_done[0] = m_done[1];
      m_done_count--;
      m_reading  = 1'b1;
      m_read_pos = 0;
      m_behind   = 1'b0;
    end
    else if (m_reading && m_read_pos == WORDS - 1) begin
      m_reading = 1'b0;
      m_behind  = 1'b0;
    end
    else if (m_reading) begin
      m_read_pos++;
    end

    if (m_done_count > 2)
      fail("model holds three complete windows");
    depth_cycles[q_count]++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!m_rst_d)
      model_reset();
    else
      model_step();
    m_rst_d = rst_n;
  end

  // ---------------------------------------------------------------------------
  // Cycle comparison with the model
  // ---------------------------------------------------------------------------
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if (rd_ready !== m_ready())
        fail($sformatf("rd_ready %b, model %b", rd_ready, m_ready()));
      else if (m_ready() && (rd_pkt_first !== pkt_of(m_done[0]) || rd_drift !== drift_of(m_done[0])))
        fail($sformatf("rd_pkt_first %b rd_drift %h, model %b %h for window %0d",
                       rd_pkt_first, rd_drift, pkt_of(m_done[0]), drift_of(m_done[0]), m_done[0]));
      if (out_valid !== m_out_valid)
        fail($sformatf("out_valid %b, model %b", out_valid, m_out_valid));
      else if (m_out_valid && (out_first !== (m_out_pos == 0) || out_word !== word_of(m_out_id, m_out_pos)))
        fail($sformatf("out_first %b out_word %h, model word %0d of window %0d",
                       out_first, out_word, m_out_pos, m_out_id));
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules, independent of the model's timing
  // ---------------------------------------------------------------------------
  // A read shows exactly 256 consecutive words of one complete window from 3
  // cycles after rd_start, windows leave in the order in which they arrived,
  // and nothing is shown outside a read. A reset may cut a read.
  int  offered_len [MAX_IDS];
  bit  was_read    [MAX_IDS];
  int  start_edge  [2];
  bit  start_pkt   [2];
  logic [DRIFT_W-1:0] start_drift [2];
  int  starts_open = 0;
  int  frame_pos   = 0;
  int  frame_id    = 0;
  bit  in_frame    = 1'b0;
  int  last_read   = -1;
  int  windows_read = 0;
  int  low_edges   = 0;
  int  reset_cut   = 0;
  int  take_edges  [$];
  int  edges       = 0;
  bit  rst_prev    = 1'b0;

  // The unit registers its reset pin, so its registers reset at every edge
  // that follows an edge with the pin low.
  always @(posedge clk) begin
    edges++;
    low_edges = rst_n ? 0 : low_edges + 1;
    if (checking && rd_start && rd_ready === 1'b1) begin
      take_edges.push_back(edges);
      if (starts_open == 2)
        fail("third rd_start before a read began");
      else begin
        start_edge[starts_open]  = edges;
        start_pkt[starts_open]   = rd_pkt_first;
        start_drift[starts_open] = rd_drift;
        starts_open++;
      end
    end
    if (!rst_prev) begin
      starts_open = 0;
      if (in_frame)
        reset_cut++;
      in_frame = 1'b0;
    end
    rst_prev = rst_n;
  end

  always @(negedge clk) begin
    logic [31:0] plain;
    int          id;
    int          index;

    if (checking && low_edges >= 2 && out_valid !== 1'b0)
      fail("out_valid high from the second edge of a reset");

    if (checking && out_valid === 1'b1) begin
      plain = out_word * UNSPREAD;
      id    = int'(plain >> 8);
      index = int'(plain & 32'd255);
      if (out_first === 1'b1) begin
        if (in_frame)
          fail($sformatf("out_first after %0d words of a read", frame_pos));
        if (starts_open == 0) begin
          fail("read without rd_start");
        end
        else begin
          if (edges - start_edge[0] + 1 != 3)
            fail($sformatf("first word %0d cycles after rd_start", edges - start_edge[0] + 1));
          if (id < 0 || id >= MAX_IDS || offered_len[id] != WORDS)
            fail($sformatf("read of window %0d, which was never offered whole", id));
          else if (id <= last_read)
            fail($sformatf("window %0d read after window %0d", id, last_read));
          else if (start_pkt[0] !== pkt_of(id) || start_drift[0] !== drift_of(id))
            fail($sformatf("rd_pkt_first/rd_drift at rd_start do not describe window %0d", id));
          start_edge[0]  = start_edge[1];
          start_pkt[0]   = start_pkt[1];
          start_drift[0] = start_drift[1];
          starts_open--;
        end
        in_frame  = 1'b1;
        frame_id  = id;
        frame_pos = 0;
        last_read = id;
        if (id >= 0 && id < MAX_IDS)
          was_read[id] = 1'b1;
        windows_read++;
      end
      if (!in_frame)
        fail("out_valid outside a read");
      else if (id != frame_id || index != frame_pos)
        fail($sformatf("word %0d of a read holds word %0d of window %0d", frame_pos, index, id));
      frame_pos++;
      if (frame_pos == WORDS)
        in_frame = 1'b0;
    end
    else if (checking && in_frame) begin
      fail($sformatf("read cut after %0d words", frame_pos));
      in_frame = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  // The reader starts once rd_ready has been high for wait_left cycles, then
  // draws a new wait. Noise pulses rd_start while rd_ready is low.
  bit reader_hold  = 1'b0;
  bit reader_noise = 1'b0;
  int reader_min   = 0;
  int reader_max   = 0;
  int wait_left    = 0;

  always @(negedge clk) begin
    rd_start = 1'b0;
    if (rd_ready === 1'b1 && !reader_hold) begin
      if (wait_left == 0) begin
        rd_start  = 1'b1;
        wait_left = $urandom_range(reader_max, reader_min);
      end
      else begin
        wait_left--;
      end
    end
    else if (rd_ready !== 1'b1 && reader_noise && $urandom_range(3) == 0) begin
      rd_start = 1'b1;
    end
  end

  task automatic reader(int low, int high);
    reader_hold = 1'b0;
    reader_min  = low;
    reader_max  = high;
    wait_left   = $urandom_range(high, low);
  endtask

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  // Idle cycles carry random flags and data, which must be ignored.
  int next_id  = 0;
  int offered  = 0;

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      clear         = 1'b0;
      win_valid     = 1'b0;
      win_first     = 1'($urandom_range(1));
      win_last      = 1'($urandom_range(1));
      win_pkt_first = 1'($urandom_range(1));
      win_drift     = DRIFT_W'($urandom);
      win_word      = $urandom;
    end
  endtask

  task automatic put(int id, int index);
    @(negedge clk);
    clear         = 1'b0;
    win_valid     = 1'b1;
    win_first     = (index == 0);
    win_last      = (index == WORDS - 1);
    win_pkt_first = pkt_of(id);
    win_drift     = drift_of(id);
    win_word      = word_of(id, index);
  endtask

  function automatic int new_window(int length);
    int id;
    id = next_id;
    next_id++;
    offered_len[id] = length;
    if (length == WORDS)
      offered++;
    return id;
  endfunction

  // length words of a new window, an idle cycle after a word with probability
  // gap_pct percent
  task automatic send(int length, int gap_pct, int gap_max);
    int id;
    id = new_window(length);
    for (int t = 0; t < length; t++) begin
      put(id, t);
      if (t < length - 1 && $urandom_range(99) < gap_pct)
        idle($urandom_range(gap_max, 1));
    end
  endtask

  // words of a window whose first word was never seen
  task automatic stray(int length);
    int id;
    id = new_window(0);
    for (int t = 1; t <= length; t++)
      put(id, t);
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    clear     = 1'b1;
    win_valid = 1'b0;
  endtask

  // The reset pin is low for a whole number of cycles while words go on. The
  // word of the release cycle meets the unit still in reset and is ignored.
  task automatic pulse_reset(int cycles);
    int id;
    id = new_window(0);
    for (int t = 0; t < cycles; t++) begin
      put(id, t);
      rst_n = 1'b0;
    end
    id = new_window(0);
    put(id, 0);
    rst_n = 1'b1;
  endtask

  // wait until both the model and the block are empty
  task automatic drain();
    int quiet;
    int spent;
    quiet = 0;
    spent = 0;
    reader(0, 0);
    while (quiet < 8 && spent < 2000) begin
      idle(1);
      spent++;
      if (q_count == 0 && m_done_count == 0 && !m_reading && !m_filling && !m_out_valid && !out_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 8)
      fail("block buffer not empty 2000 cycles after the input stopped");
  endtask

  function automatic int dropped_since(int first_id);
    int missing;
    missing = 0;
    for (int id = first_id; id < next_id; id++)
      if (offered_len[id] == WORDS && !was_read[id])
        missing++;
    return missing;
  endfunction

  // every window offered whole from first_id on must have been read
  task automatic expect_all_read(string phase, int first_id);
    int missing;
    missing = dropped_since(first_id);
    if (missing != 0)
      fail($sformatf("%s: %0d whole windows not read", phase, missing));
  endtask

  task automatic expect_dropped(string phase, int first_id, int count);
    int missing;
    missing = dropped_since(first_id);
    if (missing != count)
      fail($sformatf("%s: %0d whole windows dropped, expected %0d", phase, missing, count));
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  initial begin
    int first_id;
    int length;
    int spacing_bad;
    int late_cycles [6] = '{1, 2, 3, 6, 50, 200};
    int late_drops [6];
    int always_late_drops;
    int third;
    bit third_kept [7];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    for (int d = 0; d <= DEPTH; d++)
      depth_cycles[d] = 0;

    // power-up reset
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    idle(3);
    checking = 1'b1;

    // empty: rd_start pulses while nothing waits are ignored
    reader_noise = 1'b1;
    reader_hold  = 1'b1;
    idle(40);
    reader(0, 0);
    send(WORDS, 0, 1);
    idle(600);
    reader_noise = 1'b0;

    // air rate, prompt reader
    first_id = next_id;
    reader(0, 3);
    for (int n = 0; n < 24; n++)
      send(WORDS, 22, 2);
    drain();
    expect_all_read("air rate", first_id);

    // Air rate with a reader late by more than the 71 spare cycles of a
    // window, so that reads still run while windows end, and the writes,
    // delayed by the idle cycles, meet the read's macro on any word.
    reader(72, 140);
    for (int n = 0; n < 30; n++)
      send(WORDS, 22, 2);
    drain();

    // full rate, back to back, the reader starts as rd_ready rises
    first_id = next_id;
    reader(0, 0);
    take_edges.delete();
    for (int n = 0; n < 10; n++)
      send(WORDS, 0, 1);
    drain();
    expect_all_read("full rate", first_id);
    spacing_bad = 0;
    for (int n = 1; n < take_edges.size(); n++)
      if (take_edges[n] - take_edges[n-1] != WORDS)
        spacing_bad++;
    if (take_edges.size() != 10 || spacing_bad != 0)
      fail($sformatf("full rate: %0d reads, %0d not 256 cycles after the one before",
                     take_edges.size(), spacing_bad));

    // Full rate with a reader that is late once. Windows must not be lost
    // when it is late by up to two cycles.
    foreach (late_cycles[n]) begin
      first_id = next_id;
      reader(0, 0);
      send(WORDS, 0, 1);
      send(WORDS, 0, 1);
      wait_left = late_cycles[n];
      for (int k = 0; k < 4; k++)
        send(WORDS, 0, 1);
      drain();
      late_drops[n] = dropped_since(first_id);
      if (late_cycles[n] <= 2 && late_drops[n] != 0)
        fail($sformatf("full rate, reader late once by %0d cycles: %0d windows dropped",
                       late_cycles[n], late_drops[n]));
    end

    // At the full rate a reader that is late for every window falls behind,
    // and each late start can cost a stall. The queue then fills and
    // overflows, at a place in the window that the lateness and the pause
    // between windows move.
    first_id = next_id;
    for (int late = 1; late <= 4; late++) begin
      for (int pause = 0; pause <= 3; pause++) begin
        reader(late, late);
        for (int n = 0; n < 8; n++) begin
          send(WORDS, 0, 1);
          idle(pause);
        end
        drain();
      end
    end
    always_late_drops = dropped_since(first_id);

    // Both regions full and unread while a third window arrives: the reader
    // comes back after a few words of it. The window is kept while its words
    // fit in the queue, and dropped whole after that.
    for (int release_after = 0; release_after <= 6; release_after++) begin
      drain();
      first_id = next_id;
      reader_hold = 1'b1;
      send(WORDS, 0, 1);
      send(WORDS, 0, 1);
      idle(4);
      third = new_window(WORDS);
      for (int t = 0; t < WORDS; t++) begin
        put(third, t);
        if (t == release_after)
          reader(0, 0);
      end
      drain();
      third_kept[release_after] = (dropped_since(first_id) == 0);
    end

    // a reader two windows behind: the third and fourth windows are dropped whole
    drain();
    first_id = next_id;
    reader_hold = 1'b1;
    for (int n = 0; n < 4; n++)
      send(WORDS, 10, 1);
    idle(20);
    reader(0, 0);
    drain();
    expect_dropped("reader held for four windows", first_id, 2);

    // Cut windows: a new first word restarts the region, right after the last
    // word of the cut one or after a pause, and while a read is running.
    first_id = next_id;
    reader(0, 0);
    for (int n = 0; n < 8; n++) begin
      length = (n < 5) ? n + 1 : (n == 5) ? 128 : (n == 6) ? 254 : 255;
      send(length, 0, 1);
      send(WORDS, 0, 1);
      send(length, 22, 2);
      idle(3);
      send(WORDS, 22, 2);
    end
    drain();
    expect_all_read("cut windows", first_id);

    // With the reader held, a window cut short and the next one: the next
    // takes the region of the cut one and both whole windows are read.
    first_id = next_id;
    reader_hold = 1'b1;
    send(WORDS, 0, 1);
    send(100, 0, 1);
    send(WORDS, 0, 1);
    idle(10);
    reader(0, 0);
    drain();
    expect_all_read("cut window with the reader held", first_id);

    // words of a window whose first word was lost are dropped
    first_id = next_id;
    stray(20);
    send(WORDS, 0, 1);
    stray(3);
    idle(1);
    stray(1);
    send(WORDS, 22, 2);
    drain();
    expect_all_read("stray words", first_id);

    // Clear while one window is read, one waits and one fills: the read and the
    // waiting window finish, the filling one is dropped, and a first word in
    // the cycle after the clear is taken.
    drain();
    first_id = next_id;
    reader_hold = 1'b1;
    send(WORDS, 0, 1);
    send(WORDS, 0, 1);
    reader(0, 0);
    send(100, 0, 1);
    pulse_clear();
    send(WORDS, 0, 1);
    drain();
    expect_all_read("clear while filling", first_id);

    // Clear while the queue holds the waiting first words of a third window,
    // and the reader comes back right after it. The rest of that window finds
    // no open window and is dropped.
    drain();
    first_id = next_id;
    reader_hold = 1'b1;
    send(WORDS, 0, 1);
    send(WORDS, 0, 1);
    idle(4);
    third = new_window(WORDS);
    for (int t = 0; t < WORDS; t++) begin
      if (t == 3) begin
        pulse_clear();
        reader(0, 0);
      end
      put(third, t);
    end
    drain();
    expect_dropped("clear with words queued", first_id, 1);

    // reset in mid traffic, then a first word in the first cycle out of reset
    for (int hold = 1; hold <= 3; hold++) begin
      drain();
      reader(0, 0);
      send(WORDS, 0, 1);
      send(150, 22, 2);
      pulse_reset(hold);
      first_id = next_id;
      send(WORDS, 0, 1);
      send(WORDS, 22, 2);
      drain();
      expect_all_read("after a reset", first_id);
    end

    // random traffic: rates, cut windows, stray words, late readers, clears and resets
    for (int n = 0; n < 400; n++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 45)
        reader(0, 0);
      else if (pick < 80)
        reader(0, 3);
      else if (pick < 95)
        reader(1, 8);
      else
        reader(100, 700);
      reader_noise = ($urandom_range(9) == 0);

      pick   = $urandom_range(99);
      length = (pick < 8) ? $urandom_range(WORDS - 1, 1) : WORDS;
      pick   = $urandom_range(3);
      send(length, (pick == 0) ? 0 : (pick == 1) ? 5 : (pick == 2) ? 22 : 40, $urandom_range(3, 1));

      pick = $urandom_range(199);
      if (pick < 3)
        pulse_clear();
      else if (pick < 5)
        pulse_reset($urandom_range(3, 1));
      else if (pick < 11)
        stray($urandom_range(5, 1));
      if ($urandom_range(1) == 0)
        idle($urandom_range(40, 1));
    end
    drain();

    // ---------------------------------------------------------------------------
    // Summary
    // ---------------------------------------------------------------------------
    if (depth_cycles[DEPTH] == 0)
      fail("the queue never held four words");
    if (overflows == 0 || behind_fills == 0 || stalls == 0 || restarts == 0 || discards == 0)
      fail("an overflow, a fill behind the read, a stall, a restart or a discard never happened");
    if (follow_queue == 0 || follow_input == 0)
      fail("the next head never came from the queue, or never from the input");

    $display("blkbuf seed %0d: %0d whole windows offered, %0d read, %0d complete in the model, %0d reads cut by a reset",
             seed, offered, windows_read, completed, reset_cut);
    $display("blkbuf seed %0d: queue cycles at depth 0..4: %0d %0d %0d %0d %0d", seed,
             depth_cycles[0], depth_cycles[1], depth_cycles[2], depth_cycles[3], depth_cycles[4]);
    $display("blkbuf seed %0d: %0d overflows, %0d fills behind a read, %0d stalls on the read's macro, %0d restarts, %0d discards",
             seed, overflows, behind_fills, stalls, restarts, discards);
    $display("blkbuf seed %0d: next head from the queue %0d times, from the input %0d times",
             seed, follow_queue, follow_input);
    $display("blkbuf seed %0d: full rate, windows dropped after one start late by 1, 2, 3, 6, 50, 200 cycles: %0d %0d %0d %0d %0d %0d",
             seed, late_drops[0], late_drops[1], late_drops[2], late_drops[3], late_drops[4], late_drops[5]);
    $display("blkbuf seed %0d: full rate, windows dropped with every start late by 1 to 4 cycles: %0d of 128",
             seed, always_late_drops);
    $display("blkbuf seed %0d: third window kept with the reader back after 0..6 of its words: %0d %0d %0d %0d %0d %0d %0d",
             seed, third_kept[0], third_kept[1], third_kept[2], third_kept[3], third_kept[4], third_kept[5], third_kept[6]);
    $display("blkbuf seed %0d: %0d cycles checked, %0d errors", seed, checks, errors);
    if (errors != 0) begin
      $display("BLKBUF FAIL");
      $fatal(1, "block buffer bench failed");
    end
    $display("BLKBUF PASS");
    $finish;
  end

endmodule
