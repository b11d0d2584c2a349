// Self-checking top-level testbench of deskew, driven by the model's vector files.
`timescale 1ns / 1ps

module deskew_tb;

  // LIMITS
  localparam int MAX_CYCLES = 140000;
  localparam int MAX_BEATS = MAX_CYCLES + 1;
  localparam int MAX_ACTIONS = 20000;
  localparam int MAX_IMPULSES = 8192;
  localparam int MAX_SETTING_CHANGES = 4096;
  localparam int QUEUE_DEPTH = 8;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_MARGIN = 64;
  localparam int IMPULSE_SPAN = 20;

  // SCRIPT KINDS
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_READ = 8'h02;
  localparam logic [7:0] KIND_RAW = 8'h03;
  localparam logic [7:0] KIND_RSP_HOLD = 8'h04;
  localparam logic [7:0] KIND_RESET = 8'h05;
  localparam logic [7:0] KIND_END = 8'h06;

  // Unread lines keep these fill values, so a short or missing line is found before the run starts.
  localparam logic [31:0] SENTINEL = 32'hFFFF_FFFF;
  localparam logic [31:0] EXPECTED_FILL = 32'hFFFF_FFFE;
  localparam logic [3:0] STIM_FILL = 4'hF;
  localparam logic [7:0] SCRIPT_FILL = 8'hFF;

  // WORD ROLES
  localparam int ROLE_NONE = 0;
  localparam int ROLE_WRITE_HEADER = 1;
  localparam int ROLE_WRITE_DATA = 2;
  localparam int ROLE_READ = 3;
  localparam int ROLE_RAW = 4;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic [95:0] sample_in_xi;
  logic [95:0] sample_in_xq;
  logic [95:0] sample_in_yi;
  logic [95:0] sample_in_yq;
  logic sample_in_valid;
  wire [95:0] sample_out_xi;
  wire [95:0] sample_out_xq;
  wire [95:0] sample_out_yi;
  wire [95:0] sample_out_yq;
  wire sample_out_valid;
  logic cfg_req_valid;
  wire cfg_req_ready;
  logic [31:0] cfg_req_data;
  wire cfg_rsp_valid;
  logic cfg_rsp_ready;
  wire [31:0] cfg_rsp_data;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  deskew dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_in_xi(sample_in_xi),
    .sample_in_xq(sample_in_xq),
    .sample_in_yi(sample_in_yi),
    .sample_in_yq(sample_in_yq),
    .sample_in_valid(sample_in_valid),
    .sample_out_xi(sample_out_xi),
    .sample_out_xq(sample_out_xq),
    .sample_out_yi(sample_out_yi),
    .sample_out_yq(sample_out_yq),
    .sample_out_valid(sample_out_valid),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  logic [387:0] stim [MAX_CYCLES];      // {valid[3:0], yq, yi, xq, xi}
  logic [415:0] expected [MAX_BEATS];   // {cycle, yq, yi, xq, xi}
  logic [119:0] script [MAX_ACTIONS];   // {cycle, kind, address, data, argument}

  string test_name;
  string vector_dir;
  int end_cycle;
  int action_count;
  int expected_count;
  bit passed = 1'b0;
  bit failed = 1'b0;

  // CLOCK AND WATCHDOG
  real period_ns;
  int period_ps;
  int watchdog_cycles;

  // REPORTING
  final begin
    if (!passed && !failed) begin
      $display("BENCH FAIL simulation stopped before END of test %s", test_name);
    end
  end

  task automatic fail_run(input string reason);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic string tributary_name(input int t);
    case (t)
      0: return "XI";
      1: return "XQ";
      2: return "YI";
      default: return "YQ";
    endcase
  endfunction

  function automatic logic [7:0] lane_of(input logic [383:0] beat, input int t, input int lane);
    return beat[96 * t + 8 * lane +: 8];
  endfunction

  function automatic int magnitude(input logic [7:0] sample);
    int value;
    value = int'($signed(sample));
    return (value < 0) ? -value : value;
  endfunction

  // SCRIPT FIELDS
  function automatic int action_cycle(input int i);
    return int'(script[i][119:88]);
  endfunction

  function automatic logic [7:0] action_kind(input int i);
    return script[i][87:80];
  endfunction

  function automatic logic [15:0] action_address(input int i);
    return script[i][79:64];
  endfunction

  function automatic logic [31:0] action_data(input int i);
    return script[i][63:32];
  endfunction

  function automatic logic [31:0] action_argument(input int i);
    return script[i][31:0];
  endfunction

  function automatic longint expected_cycle(input int i);
    return longint'({32'd0, expected[i][415:384]});
  endfunction

  // LOADING
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string path;
    int previous_cycle;
    longint cycle;

    for (int i = 0; i < MAX_CYCLES; i++) begin
      stim[i] = {STIM_FILL, 384'd0};
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected[i] = {EXPECTED_FILL, 384'd0};
    end
    for (int i = 0; i < MAX_ACTIONS; i++) begin
      script[i] = {32'd0, SCRIPT_FILL, 80'd0};
    end

    path = {vector_dir, "/", test_name, "/stim.hex"};
    if (!file_exists(path)) begin
      fail_run({"cannot open ", path});
      return;
    end
    $readmemh(path, stim);
    path = {vector_dir, "/", test_name, "/exp.hex"};
    if (!file_exists(path)) begin
      fail_run({"cannot open ", path});
      return;
    end
    $readmemh(path, expected);
    path = {vector_dir, "/", test_name, "/script.hex"};
    if (!file_exists(path)) begin
      fail_run({"cannot open ", path});
      return;
    end
    $readmemh(path, script);

    // script: sorted, known kinds, END last
    end_cycle = -1;
    previous_cycle = 0;
    action_count = 0;
    for (int i = 0; i < MAX_ACTIONS && end_cycle < 0 && !failed; i++) begin
      if ($isunknown(script[i]) || action_kind(i) == SCRIPT_FILL) begin
        fail_run($sformatf("script.hex of %s ends at line %0d without END", test_name, i));
      end
      if (action_kind(i) < KIND_WRITE || action_kind(i) > KIND_END) begin
        fail_run($sformatf("script.hex line %0d has unknown kind %02h", i, action_kind(i)));
      end
      if (script[i][119:88] >= MAX_CYCLES) begin
        fail_run($sformatf("script.hex line %0d is at cycle %0d, beyond the bench's %0d cycles",
                           i, script[i][119:88], MAX_CYCLES));
      end
      if (action_cycle(i) < previous_cycle) begin
        fail_run($sformatf("script.hex line %0d is out of cycle order", i));
      end
      if (action_kind(i) == KIND_WRITE && action_cycle(i) + 1 > MAX_CYCLES - 1) begin
        fail_run($sformatf("script.hex line %0d writes past the bench's cycles", i));
      end
      if (action_kind(i) == KIND_RESET && action_argument(i) == 0) begin
        fail_run($sformatf("script.hex line %0d is a RESET of no cycles", i));
      end
      previous_cycle = action_cycle(i);
      action_count = i + 1;
      if (action_kind(i) == KIND_END) begin
        end_cycle = action_cycle(i);
      end
    end
    if (end_cycle < 0) fail_run($sformatf("script.hex of %s has no END", test_name));
    if (failed) return;
    for (int i = 0; i < action_count; i++) begin
      if (action_kind(i) == KIND_WRITE && action_cycle(i) + 1 > end_cycle) begin
        fail_run($sformatf("script.hex line %0d writes after END", i));
      end
    end

    // stimulus: one line per cycle up to END
    for (int c = 0; c <= end_cycle && !failed; c++) begin
      if ($isunknown(stim[c]) || stim[c][387:385] != 3'd0) begin
        fail_run($sformatf("stim.hex of %s has no valid line for cycle %0d", test_name, c));
      end
    end

    // expected beats: rising cycles, then the sentinel
    expected_count = -1;
    previous_cycle = -1;
    for (int i = 0; i < MAX_BEATS && expected_count < 0 && !failed; i++) begin
      if ($isunknown(expected[i])) begin
        fail_run($sformatf("exp.hex line %0d is not hexadecimal", i));
      end
      if (expected[i][415:384] == SENTINEL) begin
        expected_count = i;
      end else begin
        cycle = expected_cycle(i);
        if (expected[i][415:384] == EXPECTED_FILL) begin
          fail_run($sformatf("exp.hex of %s ends at line %0d without the sentinel", test_name, i));
        end
        if (cycle <= longint'(previous_cycle) || cycle > longint'(end_cycle)) begin
          fail_run($sformatf("exp.hex line %0d has cycle %0d out of order or after END", i, cycle));
        end
        previous_cycle = int'(cycle);
      end
    end
    if (!failed && expected_count < 0) fail_run($sformatf("exp.hex of %s has no sentinel", test_name));
  endtask

  // DELAY SETTINGS AND IMPULSES
  // The settings follow the script's writes of DELAY_XI to DELAY_YQ, which apply to beats taken
  // from three edges after the data word, and the reset value 64. They only group the impulses.
  // An impulse counts only when its tributary is silent for 20 valid beats on either side, so
  // that no other input can reach the outputs searched for it.
  int beat_cycle [MAX_CYCLES];
  int beat_segment [MAX_CYCLES];
  logic [27:0] beat_setting [MAX_CYCLES];
  int impulse_count;
  int impulse_cycle [MAX_IMPULSES];
  int impulse_tributary [MAX_IMPULSES];
  int impulse_lane [MAX_IMPULSES];
  int impulse_setting [MAX_IMPULSES];
  int impulse_beats [MAX_IMPULSES];
  int impulse_best [MAX_IMPULSES];
  int impulse_best_cycle [MAX_IMPULSES];
  int impulse_first_open;
  int latency_seen [12][128];
  int latency_source [12][128];
  int latency_worst;

  task automatic find_impulses();
    int settings [4];
    int change_cycle [MAX_SETTING_CHANGES];
    int change_tributary [MAX_SETTING_CHANGES];
    int change_value [MAX_SETTING_CHANGES];
    int change_count;
    int change_done;
    int action;
    int segment;
    int reset_low;
    int reset_high;
    int beat_total;
    int nonzero;
    int lane;
    bit quiet;
    logic [383:0] beat;

    for (int t = 0; t < 4; t++) settings[t] = 64;
    change_count = 0;
    change_done = 0;
    action = 0;
    segment = 0;
    reset_low = -RESET_CYCLES;
    reset_high = 0;
    beat_total = 0;
    for (int c = 0; c <= end_cycle; c++) begin
      while (action < action_count && action_cycle(action) == c) begin
        if (change_count >= MAX_SETTING_CHANGES - 4) fail_run("too many delay writes and resets in the script");
        if (action_kind(action) == KIND_WRITE && action_address(action) >= 16'h0010 &&
            action_address(action) <= 16'h0013) begin
          change_cycle[change_count] = c + 4;
          change_tributary[change_count] = int'(action_address(action)) - 16;
          change_value[change_count] = int'(action_data(action) & 32'h7F);
          change_count++;
        end
        if (action_kind(action) == KIND_RESET) begin
          reset_low = c;
          reset_high = c + int'(action_argument(action));
          segment++;
          for (int t = 0; t < 4; t++) begin
            change_cycle[change_count] = c + 3;
            change_tributary[change_count] = t;
            change_value[change_count] = 64;
            change_count++;
          end
        end
        action++;
      end
      while (change_done < change_count && change_cycle[change_done] <= c) begin
        settings[change_tributary[change_done]] = change_value[change_done];
        change_done++;
      end
      if (stim[c][384] && !(c >= reset_low && c <= reset_high + 2)) begin
        beat_cycle[beat_total] = c;
        beat_segment[beat_total] = segment;
        for (int t = 0; t < 4; t++) beat_setting[beat_total][7 * t +: 7] = 7'(settings[t]);
        beat_total++;
      end
    end

    impulse_count = 0;
    for (int n = IMPULSE_SPAN; n + IMPULSE_SPAN < beat_total; n++) begin
      if (beat_segment[n - IMPULSE_SPAN] == beat_segment[n + IMPULSE_SPAN]) begin
        for (int t = 0; t < 4; t++) begin
          beat = stim[beat_cycle[n]][383:0];
          nonzero = 0;
          lane = 0;
          for (int i = 0; i < 12; i++) begin
            if (lane_of(beat, t, i) != 8'd0) begin
              nonzero++;
              lane = i;
            end
          end
          quiet = 1'b1;
          for (int d = -IMPULSE_SPAN; d <= IMPULSE_SPAN; d++) begin
            if (d != 0 && stim[beat_cycle[n + d]][96 * t +: 96] != 96'd0) quiet = 1'b0;
          end
          if (nonzero == 1 && quiet) begin
            if (impulse_count >= MAX_IMPULSES) fail_run("too many impulses in the stimulus");
            impulse_cycle[impulse_count] = beat_cycle[n];
            impulse_tributary[impulse_count] = t;
            impulse_lane[impulse_count] = lane;
            impulse_setting[impulse_count] = int'(beat_setting[n][7 * t +: 7]);
            impulse_beats[impulse_count] = 0;
            impulse_best[impulse_count] = -1;
            impulse_best_cycle[impulse_count] = 0;
            impulse_count++;
          end
        end
      end
    end
    impulse_first_open = 0;
    latency_worst = -1;
    for (int i = 0; i < 12; i++) begin
      for (int s = 0; s < 128; s++) begin
        latency_seen[i][s] = -1;
        latency_source[i][s] = 0;
      end
    end
  endtask

  // The largest sample of the impulse's tributary in the next 20 valid beats carries it. A tie
  // goes to the earliest, which is the same choice in every tributary.
  task automatic track_impulses(input int e, input logic [383:0] beat);
    int i;
    int t;
    int latency;
    int lane;
    int setting;

    for (i = impulse_first_open; i < impulse_count && impulse_cycle[i] < e; i++) begin
      if (impulse_beats[i] < IMPULSE_SPAN) begin
        t = impulse_tributary[i];
        for (int l = 0; l < 12; l++) begin
          if (magnitude(lane_of(beat, t, l)) > impulse_best[i]) begin
            impulse_best[i] = magnitude(lane_of(beat, t, l));
            impulse_best_cycle[i] = e;
          end
        end
        impulse_beats[i]++;
        if (impulse_beats[i] == IMPULSE_SPAN) begin
          lane = impulse_lane[i];
          setting = impulse_setting[i];
          latency = impulse_best_cycle[i] - impulse_cycle[i];
          if (impulse_best[i] == 0) begin
            fail_run($sformatf("impulse of %s lane %0d at cycle %0d gives no nonzero output sample",
                               tributary_name(t), lane, impulse_cycle[i]));
          end
          if (latency_seen[lane][setting] >= 0 && latency_seen[lane][setting] != latency) begin
            fail_run($sformatf("latency differs at lane %0d setting %0d: %0d cycles for %s at cycle %0d, %0d cycles for %s at cycle %0d",
                               lane, setting, latency, tributary_name(t), impulse_cycle[i],
                               latency_seen[lane][setting],
                               tributary_name(impulse_tributary[latency_source[lane][setting]]),
                               impulse_cycle[latency_source[lane][setting]]));
          end
          latency_seen[lane][setting] = latency;
          latency_source[lane][setting] = i;
          if (latency > latency_worst) latency_worst = latency;
        end
      end
    end
    while (impulse_first_open < impulse_count && impulse_beats[impulse_first_open] == IMPULSE_SPAN) begin
      impulse_first_open++;
    end
  endtask

  // RUN STATE
  int action_index;
  int reset_low_edge;                   // first edge with rst_n sampled low
  int reset_high_edge;                  // edge 0 of the reset
  int last_low_edge;
  int hold_until;
  bit data_pending;
  logic [31:0] pending_data;
  string pending_label;

  int word_role;
  logic [31:0] word_value;
  logic [31:0] word_read_data;
  logic [31:0] word_read_mask;
  string word_label;
  bit parser_expect_data;

  int queue_count;
  int queue_header [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [31:0] queue_mask [QUEUE_DEPTH];
  bit queue_droppable [QUEUE_DEPTH];
  string queue_label [QUEUE_DEPTH];

  logic previous_rsp_valid;
  logic previous_rsp_ready;
  logic [31:0] previous_rsp_data;

  int expected_index;
  int beat_count;
  int first_beat_cycle;
  int last_beat_cycle;
  int response_count;

  // DRIVING
  task automatic drive_cycle(input int c);
    logic [387:0] line;
    string label;

    word_role = ROLE_NONE;
    word_value = 32'd0;
    word_read_data = 32'd0;
    word_read_mask = 32'd0;
    word_label = "";
    if (data_pending) begin
      word_role = ROLE_WRITE_DATA;
      word_value = pending_data;
      word_label = pending_label;
      data_pending = 1'b0;
    end

    while (c >= 0 && action_index < action_count && action_cycle(action_index) == c) begin
      label = $sformatf("script line %0d", action_index);
      case (action_kind(action_index))
        KIND_WRITE, KIND_READ, KIND_RAW: begin
          if (word_role != ROLE_NONE) begin
            fail_run($sformatf("%s puts a second request word in cycle %0d", label, c));
          end
          if (action_kind(action_index) == KIND_WRITE) begin
            word_label = $sformatf("%s (WRITE 0x%04h)", label, action_address(action_index));
          end else if (action_kind(action_index) == KIND_READ) begin
            word_label = $sformatf("%s (READ 0x%04h)", label, action_address(action_index));
          end else begin
            word_label = $sformatf("%s (RAW 0x%08h)", label, action_data(action_index));
          end
          if (action_kind(action_index) == KIND_WRITE) begin
            word_role = ROLE_WRITE_HEADER;
            word_value = {4'h1, 12'h000, action_address(action_index)};
            data_pending = 1'b1;
            pending_data = action_data(action_index);
            pending_label = word_label;
          end else if (action_kind(action_index) == KIND_READ) begin
            word_role = ROLE_READ;
            word_value = {4'h2, 12'h000, action_address(action_index)};
            word_read_data = action_data(action_index);
            word_read_mask = action_argument(action_index);
          end else begin
            word_role = ROLE_RAW;
            word_value = action_data(action_index);
          end
        end
        KIND_RSP_HOLD: begin
          if (c + int'(action_argument(action_index)) - 1 > hold_until) begin
            hold_until = c + int'(action_argument(action_index)) - 1;
          end
        end
        KIND_RESET: begin
          reset_low_edge = c;
          reset_high_edge = c + int'(action_argument(action_index));
        end
        default: ;
      endcase
      action_index++;
    end

    line = (c >= 0) ? stim[c] : 388'd0;
    rst_n = (c >= reset_low_edge && c < reset_high_edge) ? 1'b0 : 1'b1;
    sample_in_valid = line[384];
    sample_in_xi = line[95:0];
    sample_in_xq = line[191:96];
    sample_in_yi = line[287:192];
    sample_in_yq = line[383:288];
    cfg_req_valid = (word_role != ROLE_NONE);
    cfg_req_data = word_value;
    cfg_rsp_ready = (c <= hold_until) ? 1'b0 : 1'b1;
  endtask

  // LINK MODEL
  task automatic take_word(input int e);
    logic [3:0] opcode;
    bit lost;

    lost = (e >= reset_low_edge && e <= reset_low_edge + 3);
    if (parser_expect_data) begin
      if (word_role == ROLE_WRITE_HEADER || word_role == ROLE_READ) begin
        fail_run($sformatf("%s at cycle %0d falls where the link takes a write data word", word_label, e));
      end
      parser_expect_data = 1'b0;
    end else begin
      opcode = word_value[31:28];
      if (word_role == ROLE_WRITE_DATA) begin
        fail_run($sformatf("data word of %s at cycle %0d is taken as a header", word_label, e));
      end
      if (word_value[27:16] == 12'd0 && opcode == 4'h1) begin
        parser_expect_data = 1'b1;
      end else if (word_value[27:16] == 12'd0 && opcode == 4'h2) begin
        if (queue_count >= QUEUE_DEPTH) fail_run($sformatf("more than %0d reads outstanding", QUEUE_DEPTH));
        queue_header[queue_count] = e;
        queue_data[queue_count] = word_read_data;
        queue_mask[queue_count] = (word_role == ROLE_READ) ? word_read_mask : 32'd0;
        queue_droppable[queue_count] = lost;
        queue_label[queue_count] = word_label;
        queue_count++;
      end
    end
  endtask

  task automatic pop_response();
    for (int i = 1; i < queue_count; i++) begin
      queue_header[i - 1] = queue_header[i];
      queue_data[i - 1] = queue_data[i];
      queue_mask[i - 1] = queue_mask[i];
      queue_droppable[i - 1] = queue_droppable[i];
      queue_label[i - 1] = queue_label[i];
    end
    queue_count--;
  endtask

  // CHECKS AT EACH EDGE
  task automatic check_edge(input int e);
    logic [383:0] beat;
    logic [383:0] want;
    bit outstanding;
    int kept;

    if (rst_n === 1'b0) last_low_edge = e;

    // no unknowns once reset has acted
    if (e >= 3) begin
      if ($isunknown(sample_out_valid)) fail_run($sformatf("sample_out_valid is unknown at cycle %0d", e));
      if ($isunknown(cfg_req_ready)) fail_run($sformatf("cfg_req_ready is unknown at cycle %0d", e));
      if ($isunknown(cfg_rsp_valid)) fail_run($sformatf("cfg_rsp_valid is unknown at cycle %0d", e));
      if (cfg_rsp_valid === 1'b1 && $isunknown(cfg_rsp_data)) begin
        fail_run($sformatf("cfg_rsp_data is unknown with cfg_rsp_valid at cycle %0d", e));
      end
      if (sample_out_valid === 1'b1 &&
          $isunknown({sample_out_yq, sample_out_yi, sample_out_xq, sample_out_xi})) begin
        fail_run($sformatf("sample_out data is unknown with sample_out_valid at cycle %0d", e));
      end
    end

    if (failed) return;

    // ready during reset
    if (e >= reset_low_edge + 4 && e <= reset_high_edge + 3 && cfg_req_ready !== 1'b0) begin
      fail_run($sformatf("cfg_req_ready is not 0 at cycle %0d, inside the reset from cycle %0d to %0d",
                         e, reset_low_edge, reset_high_edge - 1));
    end
    if (e == reset_high_edge + 4 && cfg_req_ready !== 1'b1) begin
      fail_run($sformatf("cfg_req_ready is not 1 at cycle %0d, edge 4 after the reset", e));
    end

    // a pending response is dropped by reset
    if (e == reset_low_edge) begin
      for (int i = 0; i < queue_count; i++) queue_droppable[i] = 1'b1;
    end

    // ready while a read is outstanding
    outstanding = 1'b0;
    for (int i = 0; i < queue_count; i++) begin
      if (!queue_droppable[i] && queue_header[i] < e) outstanding = 1'b1;
    end
    if (outstanding && cfg_req_ready !== 1'b0) begin
      fail_run($sformatf("cfg_req_ready is 1 at cycle %0d while %s taken at cycle %0d is unanswered",
                         e, queue_label[0], queue_header[0]));
    end

    // response held under backpressure
    if (previous_rsp_valid === 1'b1 && previous_rsp_ready === 1'b0 && last_low_edge < e - 4) begin
      if (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== previous_rsp_data) begin
        fail_run($sformatf("response 0x%08h at cycle %0d was not held: cycle %0d shows valid %b data 0x%08h",
                           previous_rsp_data, e - 1, e, cfg_rsp_valid, cfg_rsp_data));
      end
    end

    // responses
    if (e >= -4 && cfg_rsp_valid === 1'b1) begin
      if (queue_count == 0) begin
        fail_run($sformatf("response 0x%08h at cycle %0d with no read outstanding", cfg_rsp_data, e));
      end
      if (cfg_rsp_ready === 1'b1) begin
        if (((cfg_rsp_data ^ queue_data[0]) & queue_mask[0]) != 32'd0) begin
          fail_run($sformatf("%s taken at cycle %0d: response at cycle %0d is 0x%08h, expected 0x%08h under mask 0x%08h",
                             queue_label[0], queue_header[0], e, cfg_rsp_data, queue_data[0], queue_mask[0]));
        end
        response_count++;
        pop_response();
      end
    end

    if (failed) return;

    // request words
    if (word_role != ROLE_NONE) begin
      if (cfg_req_ready !== 1'b1) begin
        fail_run($sformatf("link not ready at scheduled cycle %0d for %s", e, word_label));
      end
      take_word(e);
    end

    if (failed) return;

    // output beats
    if (e >= -4) begin
      beat = {sample_out_yq, sample_out_yi, sample_out_xq, sample_out_xi};
      want = expected[expected_index][383:0];
      if (sample_out_valid === 1'b1) begin
        if (expected_index >= expected_count) begin
          fail_run($sformatf("valid output beat at cycle %0d after the last expected beat", e));
        end
        if (expected_cycle(expected_index) != longint'(e)) begin
          fail_run($sformatf("unexpected valid output beat at cycle %0d, next expected at cycle %0d",
                             e, expected_cycle(expected_index)));
        end
        if (failed) return;
        if (beat !== want) begin
          for (int t = 0; t < 4; t++) begin
            for (int l = 0; l < 12; l++) begin
              if (lane_of(beat, t, l) !== lane_of(want, t, l)) begin
                fail_run($sformatf("output beat %0d at cycle %0d differs first at %s lane %0d: expected 0x%02h, got 0x%02h (%s expected %024h, got %024h)",
                                   expected_index, e, tributary_name(t), l, lane_of(want, t, l),
                                   lane_of(beat, t, l), tributary_name(t), want[96 * t +: 96],
                                   beat[96 * t +: 96]));
              end
            end
          end
        end
        if (beat_count == 0) first_beat_cycle = e;
        last_beat_cycle = e;
        beat_count++;
        expected_index++;
        if (impulse_count > 0) track_impulses(e, beat);
      end else if (expected_index < expected_count && expected_cycle(expected_index) == longint'(e)) begin
        fail_run($sformatf("missing output beat %0d at cycle %0d (sample_out_valid is %b)",
                           expected_index, e, sample_out_valid));
      end
    end

    // reset reaches the link
    if (e == reset_low_edge + 3) begin
      kept = 0;
      for (int i = 0; i < queue_count; i++) begin
        if (!queue_droppable[i]) begin
          queue_header[kept] = queue_header[i];
          queue_data[kept] = queue_data[i];
          queue_mask[kept] = queue_mask[i];
          queue_droppable[kept] = 1'b0;
          queue_label[kept] = queue_label[i];
          kept++;
        end
      end
      queue_count = kept;
      parser_expect_data = 1'b0;
    end

    previous_rsp_valid = cfg_rsp_valid;
    previous_rsp_ready = cfg_rsp_ready;
    previous_rsp_data = cfg_rsp_data;
  endtask

  // END OF RUN
  task automatic finish_run();
    int span;

    if (expected_index < expected_count) begin
      fail_run($sformatf("END at cycle %0d with %0d expected output beats not seen, the first at cycle %0d",
                         end_cycle, expected_count - expected_index, expected_cycle(expected_index)));
    end
    for (int i = 0; i < queue_count; i++) begin
      if (!queue_droppable[i]) begin
        fail_run($sformatf("END at cycle %0d with no response to %s taken at cycle %0d",
                           end_cycle, queue_label[i], queue_header[i]));
      end
    end
    if (impulse_first_open < impulse_count) begin
      fail_run($sformatf("END at cycle %0d before %0d valid output beats followed the impulse at cycle %0d",
                         end_cycle, IMPULSE_SPAN, impulse_cycle[impulse_first_open]));
    end

    if (test_name == "workload" && beat_count == 0) fail_run("workload gives no valid output beat");
    if (test_name == "delay" && impulse_count == 0) fail_run("delay stimulus holds no isolated impulse");
    if (failed) return;

    $display("FIGURE cycles %0d", end_cycle + 1);
    if (test_name == "workload") begin
      span = last_beat_cycle - first_beat_cycle + 1;
      if ((48 * beat_count) % span == 0) begin
        $display("FIGURE samples_per_cycle %0d", (48 * beat_count) / span);
      end else begin
        $display("FIGURE samples_per_cycle %0.4f", 48.0 * beat_count / span);
      end
    end
    if (test_name == "delay") begin
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    $display("test %s: %0d cycles, %0d output beats, %0d responses, %0d impulses",
             test_name, end_cycle + 1, beat_count, response_count, impulse_count);
    passed = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  task automatic run_test();
    rst_n = 1'b0;
    sample_in_valid = 1'b0;
    sample_in_xi = 96'd0;
    sample_in_xq = 96'd0;
    sample_in_yi = 96'd0;
    sample_in_yq = 96'd0;
    cfg_req_valid = 1'b0;
    cfg_req_data = 32'd0;
    cfg_rsp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 40'd0;
    clk = 1'b0;

    action_index = 0;
    reset_low_edge = -RESET_CYCLES;
    reset_high_edge = 0;
    last_low_edge = -RESET_CYCLES - 100;
    hold_until = -RESET_CYCLES - 100;
    data_pending = 1'b0;
    pending_data = 32'd0;
    pending_label = "";
    parser_expect_data = 1'b0;
    queue_count = 0;
    previous_rsp_valid = 1'b0;
    previous_rsp_ready = 1'b1;
    previous_rsp_data = 32'd0;
    expected_index = 0;
    beat_count = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    response_count = 0;
    impulse_count = 0;
    impulse_first_open = 0;
    latency_worst = -1;

    // plusargs
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2) begin
      fail_run($sformatf("period_ns=%f is not a usable clock period", period_ns));
      return;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail_run("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/vectors";

    load_vectors();
    if (!failed && test_name == "delay") find_impulses();
    if (failed) return;

    // clock and watchdog
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0);
        clk = 1'b1;
        #((period_ps / 2) / 1000.0);
        clk = 1'b0;
      end
    join_none
    watchdog_cycles = end_cycle + RESET_CYCLES + WATCHDOG_MARGIN;
    fork
      begin
        #(watchdog_cycles * period_ps / 1000.0);
        fail_run($sformatf("watchdog: no END after %0d cycles", watchdog_cycles));
      end
    join_none

    drive_cycle(-RESET_CYCLES);
    for (int e = -RESET_CYCLES; e <= end_cycle; e++) begin
      @(posedge clk);
      check_edge(e);
      if (failed) return;
      if (e < end_cycle) begin
        @(negedge clk);
        drive_cycle(e + 1);
      end
    end
    finish_run();
  endtask

  initial run_test();

endmodule
