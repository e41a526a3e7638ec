// Woodchuck chip testbench, judged at the pins against the reference model's cases

`timescale 1ns/1ps

module woodchuck_tb;

  import woodchuck_tb_cases::*;

  // Pins
  logic        core_clk = 0;
  logic        pix_clk = 0;
  logic        head_clk = 0;
  logic        rst_n = 1;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic        pix_valid = 0;
  logic [31:0] pix_d = '0;
  logic        head_ready = 1;
  wire  [15:0] drop_d;
  wire         drop_valid;
  wire         drop_clk;
  wire         host_pause;
  wire         host_error;

  woodchuck dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .pix_clk    (pix_clk),
    .pix_valid  (pix_valid),
    .pix_d      (pix_d),
    .head_clk   (head_clk),
    .head_ready (head_ready),
    .drop_d     (drop_d),
    .drop_valid (drop_valid),
    .drop_clk   (drop_clk),
    .host_pause (host_pause),
    .host_error (host_error)
  );

  // Run selection
  string test = "workload";
  real core_period = 8.695;
  real pix_period = 10.0;
  real head_period = 10.0;
  real watchdog_ns = 500_000.0;

  // scan_en is ignored while test_mode is 0, so a run may hold it at 1
  initial begin : scan_level
    int unsigned level = 0;
    void'($value$plusargs("scan_en=%d", level));
    scan_en = level[0];
  end

  // Failure log
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) $display("%0.3f ns: ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test=%s: %0d errors", test, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  // Each clock can be stopped low and started again with a fresh phase.
  bit core_run = 1;
  bit pix_run = 1;
  bit head_run = 1;
  real core_phase;
  real pix_phase;
  real head_phase;
  bit  configured = 0;

  initial begin : core_clock
    wait (configured);
    #(core_phase);
    forever begin
      if (!core_run) wait (core_run);
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin : pix_clock
    wait (configured);
    #(pix_phase);
    forever begin
      if (!pix_run) wait (pix_run);
      pix_clk = 1;
      #(pix_period / 2.0);
      pix_clk = 0;
      #(pix_period / 2.0);
    end
  end

  initial begin : head_clock
    wait (configured);
    #(head_phase);
    forever begin
      if (!head_run) wait (head_run);
      head_clk = 1;
      #(head_period / 2.0);
      head_clk = 0;
      #(head_period / 2.0);
    end
  end

  // Reset state seen by the checkers
  bit   reset_seen = 0;
  real  reset_assert_time = 0.0;
  int   core_edges = 0;
  int   head_edges = 0;
  real  core_out_time = -1.0;
  real  pix_out_time = -1.0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      core_edges = 0;
    end else begin
      core_edges++;
      if (core_edges == 2) core_out_time = $realtime;
    end
  end

  // Checker switches set by the runs
  bit error_zero_required = 0;
  bit overflow_hold_check = 0;
  bit drops_forbidden = 0;
  bit head_stopped_check = 0;
  bit pix_stopped_check = 0;

  // Reset acts at once, except at power-up, where the flops start from an
  // unknown state and the first clock edges in reset settle them.
  real reset_settle_ns = 40.0;

  function automatic bit in_reset_settled();
    return !rst_n && reset_seen && $realtime - reset_assert_time > reset_settle_ns;
  endfunction

  function automatic bit out_of_reset();
    return rst_n && reset_seen;
  endfunction

  // Pixel port driver
  // Launches one word per pix_clk edge, 1.0 to 4.0 ns after the edge, and
  // samples host_pause and host_error as they stand at the edge.
  int  drive_index = 0;
  int  drive_end = 0;
  bit  drive_ignore_pause = 0;
  bit  pause_budget_full = 0;
  int  gap_percent = 0;
  bit  garbage_idle = 1;
  bit  flood = 0;
  bit  hostile_after_reset = 1;
  bit  nop_while_paused = 0;
  bit  line_word_pauses = 0;
  int  pause_edges = 0;

  int  pix_edges = 0;
  int  edges_after_both = 0;
  bit  pause_open = 0;
  bit  paused = 1;
  int  pause_budget = 0;
  int  pause_episodes = 0;
  int  full_episodes = 0;
  int  episode_words = 0;
  bit  error_at_edge = 0;
  bit  pause_at_edge = 1;
  int  flood_sent = 0;
  int  hostile_sent = 0;

  bit  wire_case = 0;
  int  wire_index = 0;
  int  pixel_count = 0;
  real first_pixel_time = 0.0;
  real last_pixel_time = 0.0;

  // Words that would change the outcome if taken: a page start, WIDTH 5,
  // MEDIA 2, a table load that swallows 32 words, a row outside a page and
  // a reserved type.
  int hostile_next = 0;

  function automatic logic [31:0] hostile_word();
    logic [31:0] words [6] = '{32'h3000_0000, 32'h1003_0005, 32'h1002_0002,
                               32'h2f00_0010, 32'h4000_0020, 32'h7000_0000};
    hostile_next = (hostile_next + 1) % 6;
    return words[hostile_next];
  endfunction

  // Overflow traffic, with ERROR_CLEAR writes that must not end the state
  function automatic logic [31:0] flood_word();
    int pick = random_range(0, 7);
    if (pick == 0) return 32'h1000_0000;
    if (pick < 3) return hostile_word();
    return random_word();
  endfunction

  always @(posedge pix_clk) begin : pixel_driver
    logic [31:0] word;
    bit launch;
    bit launch_case;

    pause_at_edge = host_pause;
    error_at_edge = host_error;

    // Edges since the last release
    if (!rst_n) begin
      pix_edges = 0;
    end else begin
      pix_edges++;
      if (pix_edges == 2) pix_out_time = $realtime;
      if (pix_out_time >= 0.0 && core_out_time >= 0.0 &&
          $realtime > (pix_out_time > core_out_time ? pix_out_time : core_out_time))
        edges_after_both++;
    end

    // Word taken at this edge
    if (pix_valid && wire_case && pixel_word[wire_index]) begin
      if (pixel_count == 0) first_pixel_time = $realtime;
      last_pixel_time = $realtime;
      pixel_count++;
    end

    pixel_checks();

    // Flow control
    // A reset counts as a pause with no words left, so that the first word
    // waits for host_pause to fall.
    if (!rst_n) begin
      paused = 1;
      pause_budget = 0;
    end else if (!pause_at_edge) begin
      paused = 0;
    end else if (!paused) begin
      paused = 1;
      pause_budget = pause_budget_full ? 12 : random_range(0, 12);
      pause_episodes++;
      episode_words = 0;
    end

    // Next word
    // host_pause can fall no earlier than the third edge after both sides
    // have left reset, so a word offered before that is never taken. Hostile
    // words are offered there to show it.
    launch = 0;
    launch_case = 0;
    word = '0;
    if (!rst_n || pix_out_time < 0.0 || core_out_time < 0.0 || edges_after_both < 2) begin
      if (hostile_after_reset) begin
        word = hostile_word();
        launch = 1;
        hostile_sent++;
      end
    end else if (pause_edges > 0) begin
      pause_edges--;
    end else if (drive_index < drive_end) begin
      if ((drive_ignore_pause || !paused || pause_budget > 0) && random_range(0, 99) >= gap_percent) begin
        word = input_word(drive_index);
        wire_index = drive_index;
        if (line_word_pauses && line_word_end[drive_index]) pause_edges = random_range(3, 6);
        drive_index++;
        launch = 1;
        launch_case = 1;
        if (paused && !drive_ignore_pause) begin
          pause_budget--;
          episode_words++;
          if (episode_words == 12) full_episodes++;
        end
      end
    end else if (flood) begin
      word = flood_word();
      launch = 1;
      flood_sent++;
    end else if (nop_while_paused && pause_at_edge) begin
      launch = 1;
    end

    #(random_ns(1.0, 4.0));
    pix_valid = launch;
    wire_case = launch_case;
    if (launch) pix_d = word;
    else if (garbage_idle) pix_d = random_word();
  end

  // Pixel side pins
  task automatic pixel_checks();
    if (in_reset_settled()) begin
      if (pause_at_edge !== 1'b1) fail("host_pause is not 1 while rst_n is low");
      if (error_at_edge !== 1'b0) fail("host_error is not 0 while rst_n is low");
    end
    if (!out_of_reset()) return;

    if ($isunknown({pause_at_edge, error_at_edge})) fail("host_pause or host_error unknown");
    if (error_zero_required && error_at_edge) fail("host_error rose in a case without errors");
    if (overflow_hold_check && !(error_at_edge && pause_at_edge))
      fail($sformatf("overflow state left: host_pause %0d, host_error %0d", pause_at_edge, error_at_edge));
    if (head_stopped_check && drop_valid !== 1'b0) fail("drop_valid rose while head_clk is stopped");
    if (!core_run && pause_at_edge !== 1'b1) fail("host_pause fell while core_clk is stopped");

    // First fall of host_pause after a release
    if (!pause_at_edge && !pause_open) begin
      pause_open = 1;
      if (pix_out_time < 0.0 || core_out_time < 0.0)
        fail("host_pause fell before the pixel and core sides left reset");
      else if (edges_after_both <= 3)
        fail($sformatf("host_pause fell %0d pix_clk edges after both sides left reset, earliest is 3",
                       edges_after_both - 1));
    end
  endtask

  always @(posedge core_clk) begin
    if (pix_stopped_check && host_pause !== 1'b1) fail("host_pause fell while pix_clk is stopped");
  end

  // Drop port monitor
  // Samples on the rising edge of drop_clk. A word seen there was launched
  // at the head_clk edge half a period earlier.
  int          drop_index = 0;
  logic [15:0] last_drop = '0;
  bit          ready_stopped = 0;
  int          words_after_stop = 0;
  int          most_after_stop = 0;
  int          stop_events = 0;
  bit          resume_armed = 0;
  bit          resume_pending = 0;
  int          resume_edge = 0;
  int          resumes_checked = 0;

  always @(posedge head_clk) begin
    if (!rst_n) head_edges = 0;
    else head_edges++;

    if (!head_ready) begin
      if (!ready_stopped) begin
        words_after_stop = 0;
        stop_events++;
      end
      ready_stopped = 1;
    end else begin
      if (ready_stopped && resume_armed) begin
        resume_pending = 1;
        resume_edge = head_edges;
      end
      ready_stopped = 0;
      resume_armed = 0;
    end

    // The first word after a hold launches at most three edges after the
    // edge at which head_ready is back at 1.
    if (resume_pending && head_edges > resume_edge + 3) begin
      fail("no drop word within three head_clk edges after head_ready rose on a full drop FIFO");
      resume_pending = 0;
    end
  end

  always @(posedge drop_clk) begin
    if (!rst_n) last_drop = '0;

    if (in_reset_settled()) begin
      if (drop_valid !== 1'b0 || drop_d !== '0) fail("drop_valid or drop_d not 0 while rst_n is low");
    end else if (out_of_reset()) begin
      if ($isunknown({drop_valid, drop_d})) fail("drop_valid or drop_d unknown");
      if (drop_valid) begin
        if (head_edges < 5)
          fail($sformatf("drop word at head_clk edge %0d after release, earliest is 5", head_edges));
        if (drops_forbidden) fail("drop word while no output may come");
        if (drop_index >= output_count)
          fail($sformatf("drop word %04h beyond the %0d expected", drop_d, output_count));
        else if (drop_d !== output_word(drop_index))
          fail($sformatf("drop word %0d is %04h, expected %04h", drop_index, drop_d, output_word(drop_index)));
        drop_index++;
        last_drop = drop_d;
        if (resume_pending) begin
          resume_pending = 0;
          resumes_checked++;
        end
        if (ready_stopped) begin
          words_after_stop++;
          if (words_after_stop > most_after_stop) most_after_stop = words_after_stop;
          if (words_after_stop == 4) fail("more than three drop words after head_ready fell");
        end
      end else if (drop_d !== last_drop) begin
        fail($sformatf("drop_d moved from %04h to %04h with drop_valid 0", last_drop, drop_d));
      end
    end
  end

  // drop_clk follows head_clk inverted
  always @(head_clk) begin
    #(1.0);
    if (test_mode == 1'b0 && drop_clk !== ~head_clk) fail("drop_clk is not head_clk inverted");
  end

  // Outputs move only on their own clock edge, or when rst_n falls
  real head_rise_time = -1.0;
  real pix_rise_time = -1.0;

  always @(posedge head_clk) head_rise_time = $realtime;
  always @(posedge pix_clk) pix_rise_time = $realtime;

  function automatic bit moved_off_edge(real edge_time);
    return out_of_reset() && $realtime != reset_assert_time && $realtime - edge_time > 0.001;
  endfunction

  always @(drop_valid or drop_d) begin
    if (moved_off_edge(head_rise_time)) fail("drop_valid or drop_d moved away from the falling edge of drop_clk");
  end

  always @(host_pause or host_error) begin
    if (moved_off_edge(pix_rise_time)) fail("host_pause or host_error moved away from a rising pix_clk edge");
  end

  // Reset and waits
  task automatic assert_reset();
    rst_n = 0;
    reset_seen = 1;
    reset_assert_time = $realtime;
    drive_end = drive_index;
    flood = 0;
    pix_edges = 0;
    core_edges = 0;
    head_edges = 0;
    last_drop = '0;
    core_out_time = -1.0;
    pix_out_time = -1.0;
    edges_after_both = 0;
    pause_open = 0;
  endtask

  task automatic reset_chip(real low_ns);
    if (rst_n) assert_reset();
    #(low_ns);
    rst_n = 1;
    reset_settle_ns = 1.0;
  endtask

  task automatic wait_pause_open(real limit_ns);
    real deadline = $realtime + limit_ns;
    while (!pause_open && $realtime < deadline) #(10.0);
    if (!pause_open) fail("host_pause did not fall after reset");
  endtask

  task automatic wait_drops(int target, real limit_ns);
    real deadline = $realtime + limit_ns;
    while (drop_index < target && $realtime < deadline) #(50.0);
    if (drop_index < target)
      fail($sformatf("%0d of %0d drop words after waiting %0.0f ns", drop_index, target, limit_ns));
  endtask

  // Sends case words first to last - 1 and returns once the last is taken
  task automatic send_words(int first, int last);
    drive_index = first;
    drive_end = last;
    wait (drive_index >= drive_end);
    @(posedge pix_clk);
    #(0.5);
  endtask

  // Case playback
  // Each segment drains for 2 us after its last drop word before host_error
  // is compared with the segment's bit.
  task automatic play_case();
    int first = 0;

    drop_index = 0;
    error_zero_required = segments_error_free();
    for (int s = 0; s < segment_count; s++) begin
      send_words(first, segment_end[s]);
      wait_drops(segment_drops[s], 100_000.0);
      #(2000.0);
      @(posedge pix_clk);
      if (host_error !== segment_error[s])
        fail($sformatf("%s segment %0d (word %0d): host_error %0d, expected %0d",
                       case_name, s, segment_end[s], host_error, segment_error[s]));
      first = segment_end[s];
    end
    if (drop_index != output_count)
      fail($sformatf("%s: %0d drop words, expected %0d", case_name, drop_index, output_count));
    error_zero_required = 0;
  endtask

  task automatic check_case(string problem);
    if (problem != "") begin
      fail(problem);
      finish_run();
    end
  endtask

  task automatic use_case(string name);
    check_case(load_case(name));
  endtask

  // head_ready patterns
  bit toggle_ready = 0;
  bit hold_ready = 0;
  int hold_windows = 0;

  task automatic set_head_ready(logic level);
    // Change away from the rising head_clk edge so that the edge at which
    // the pin went low is known exactly.
    @(negedge head_clk);
    #(random_ns(0.5, 4.0));
    head_ready = level;
  endtask

  initial begin : ready_toggler
    wait (toggle_ready);
    while (toggle_ready) begin
      set_head_ready(0);
      if (random_range(0, 1) == 0) #(random_ns(10.0, 60.0));
      else #(random_ns(300.0, 2500.0));
      set_head_ready(1);
      if (random_range(0, 1) == 0) #(random_ns(20.0, 100.0));
      else #(random_ns(500.0, 3000.0));
    end
  end

  // Holds head_ready low until the FIFOs have filled and the driver has
  // spent its twelve words after host_pause, then lets the drops flow.
  initial begin : ready_holder
    wait (hold_ready);
    while (hold_ready) begin
      int episodes;
      real deadline;

      #(random_ns(2000.0, 5000.0));
      if (!hold_ready) break;
      episodes = pause_episodes;
      set_head_ready(0);
      deadline = $realtime + 6000.0;
      while (!(pause_episodes > episodes && pause_budget == 0 && paused) && $realtime < deadline) #(10.0);
      #(random_ns(200.0, 1000.0));

      // host_pause still up after the long hold means that both FIFOs are
      // full, so the first word must follow head_ready closely.
      resume_armed = host_pause && drop_index < output_count;
      set_head_ready(1);
      hold_windows++;
    end
  end

  // Runs

  task automatic start_chip();
    #(1.0);
    reset_chip(random_ns(100.0, 300.0));
    wait_pause_open(2000.0);
  endtask

  task automatic run_workload();
    use_case("workload");
    hostile_after_reset = 0;
    garbage_idle = 0;
    start_chip();
    play_case();
    note($sformatf("%0d pixels taken from %0.1f ns to %0.1f ns, %0d pause episodes",
                   pixel_count, first_pixel_time, last_pixel_time, pause_episodes));
    if (pixel_count != pixel_total)
      fail($sformatf("%0d pixel words counted, the case has %0d", pixel_count, pixel_total));
    else begin
      real rate = real'(pixel_count) * 1000.0 / (last_pixel_time - first_pixel_time);
      $display("FIGURE mpixel_per_s %0.2f", rate);
      if (rate < 99.0) fail($sformatf("input rate %0.2f Mpixel/s is below 99", rate));
    end
  endtask

  task automatic run_plain(string name);
    use_case(name);
    gap_percent = 10;
    start_chip();
    play_case();
  endtask

  // The host pauses for three to six edges after the last pixel of every
  // decision-line word, so that the read of the next word can meet the
  // write-back of the word just finished.
  task automatic run_wide();
    line_word_pauses = 1;
    run_plain("wide");
  endtask

  // The short case follows the last page at once, so its table loads and
  // WIDTH write meet the last row still in the lanes.
  task automatic run_widths();
    use_case("widths");
    check_case(append_case("short"));
    gap_percent = 10;
    start_chip();
    play_case();
  endtask

  task automatic run_head_ready();
    use_case("workload");
    gap_percent = 3;
    start_chip();
    toggle_ready = 1;
    play_case();
    toggle_ready = 0;
    note($sformatf("head_ready fell %0d times, at most %0d words followed, %0d pause episodes",
                   stop_events, most_after_stop, pause_episodes));
    if (stop_events < 10) fail("head_ready toggled too rarely to judge");
  endtask

  task automatic run_pause();
    use_case("workload");
    pause_budget_full = 1;
    start_chip();
    hold_ready = 1;
    play_case();
    hold_ready = 0;
    note($sformatf("%0d head_ready holds, %0d pause episodes, %0d with twelve words after host_pause, %0d resumes timed",
                   hold_windows, pause_episodes, full_episodes, resumes_checked));
    if (full_episodes < 3) fail("the FIFOs did not fill often enough to raise host_pause");
  endtask

  task automatic run_overflow();
    int overflow_words;

    use_case("short");
    head_ready = 0;
    start_chip();

    // Fill both FIFOs and overrun the pixel FIFO
    drive_ignore_pause = 1;
    flood = 1;
    drive_index = 0;
    drive_end = input_count;
    while (!error_at_edge && flood_sent < 400) @(posedge pix_clk);
    if (!error_at_edge) fail("host_error did not rise on overflow");
    note($sformatf("host_error rose after %0d case words and %0d more", drive_index, flood_sent));
    #(0.5);
    overflow_hold_check = 1;
    overflow_words = flood_sent;
    wait (flood_sent >= overflow_words + 200);
    #(5.0);
    flood = 0;
    drive_end = drive_index;
    drive_ignore_pause = 0;

    // What was taken before the overflow drains as a prefix of the case
    set_head_ready(1);
    #(4000.0);
    note($sformatf("%0d drop words left before reset", drop_index));
    overflow_hold_check = 0;

    reset_chip(random_ns(100.0, 300.0));
    wait_pause_open(2000.0);
    play_case();
  endtask

  task automatic run_late_core_clk();
    use_case("short");
    core_run = 0;
    drops_forbidden = 1;
    nop_while_paused = 1;
    error_zero_required = 1;

    #(1.0);
    reset_chip(random_ns(100.0, 300.0));
    #(1000.0);
    core_run = 1;
    note($sformatf("core_clk started, %0d words offered since reset", hostile_sent));
    wait_pause_open(2000.0);
    nop_while_paused = 0;
    drops_forbidden = 0;
    play_case();
  endtask

  // Sends the stream from its first word and holds rst_n low for low_ns,
  // delay_ns after the given word has been offered
  task automatic reset_after_word(int word, real delay_ns, real low_ns);
    if (word < 0) fail($sformatf("%s has no word to reset at", case_name));
    drop_index = 0;
    drive_index = 0;
    drive_end = input_count;
    wait (drive_index > word);
    #(delay_ns);
    note($sformatf("rst_n low for %0.1f ns after %s word %0d, %0d drop words out",
                   low_ns, case_name, drive_index - 1, drop_index));
    reset_chip(low_ns);
    wait_pause_open(2000.0);
  endtask

  task automatic run_resets();
    use_case("short");
    gap_percent = 5;
    start_chip();

    // Reset in mid-traffic, then a case that relies on the reset values
    reset_after_word(random_range(segment_end[0] - 61, segment_end[0] - 16),
                     random_ns(0.5, 9.0), random_ns(50.0, 300.0));
    use_case("directions");
    play_case();

    // Short resets near a row begin, near a row end and inside a table load.
    // Every case starts from a reset, because it assumes the reset values.
    reset_chip(random_ns(20.0, 100.0));
    wait_pause_open(2000.0);
    use_case("short");
    reset_after_word(row_header(random_range(1, 2)), random_ns(20.0, 150.0), random_ns(5.0, 40.0));
    reset_after_word(row_last_pixel(random_range(0, 2)), random_ns(0.0, 150.0), random_ns(5.0, 40.0));
    use_case("first_page_unloaded");
    reset_after_word(random_range(600, 1000), random_ns(0.5, 9.0), random_ns(5.0, 40.0));
    use_case("short");
    play_case();

    // Head side held in reset until both FIFOs have filled, so that the
    // first drop word is ready at the earliest edge after the release
    #(random_ns(10.0, 100.0));
    assert_reset();
    head_run = 0;
    #(random_ns(20.0, 60.0));
    head_stopped_check = 1;
    reset_chip(random_ns(20.0, 100.0));
    wait_pause_open(2000.0);
    fork
      play_case();
      begin
        real deadline = $realtime + 60_000.0;
        real held_since = -1.0;

        // Narrow rows raise host_pause for a moment, so only a pause that
        // lasts 2 us with words left to send shows full FIFOs.
        #(1.0);
        while ($realtime < deadline) begin
          if (drive_index < drive_end && host_pause) begin
            if (held_since < 0.0) held_since = $realtime;
            if ($realtime - held_since >= 2000.0) break;
          end else begin
            held_since = -1.0;
          end
          #(10.0);
        end
        if ($realtime >= deadline) fail("host_pause did not stay up with head_clk stopped");
        note($sformatf("head_clk started at word %0d of %0d", drive_index, input_count));
        head_stopped_check = 0;
        head_run = 1;
      end
    join

    // Pixel side held in reset
    #(random_ns(10.0, 100.0));
    assert_reset();
    pix_run = 0;
    #(random_ns(20.0, 60.0));
    pix_stopped_check = 1;
    reset_chip(random_ns(20.0, 100.0));
    #(1000.0);
    pix_stopped_check = 0;
    pix_run = 1;
    wait_pause_open(2000.0);
    play_case();
  endtask

  // Sequence
  initial begin : run_sequence
    int unsigned salt = 0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", salt));
    void'($value$plusargs("period_ns=%f", core_period));
    seed_random(test, salt);
    core_phase = random_ns(0.0, core_period);
    pix_phase = random_ns(0.0, pix_period);
    head_phase = random_ns(0.0, head_period);
    configured = 1;

    case (test)
      "workload":            run_workload();
      "widths":              run_widths();
      "wide":                run_wide();
      "head_ready":          run_head_ready();
      "pause":               run_pause();
      "overflow":            run_overflow();
      "table_in_page":       run_plain("table_in_page");
      "late_core_clk":       run_late_core_clk();
      "errors":              run_plain("errors");
      "resets":              run_resets();
      "abort":               run_plain("abort");
      "first_page_unloaded": run_plain("first_page_unloaded");
      default:               fail({"unknown test ", test});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    wait (configured);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
