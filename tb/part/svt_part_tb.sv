// ============================================================================
// svt_part_tb.sv  Self-checking testbench of the partition alone
// ============================================================================

`timescale 1ns/1ps

module svt_part_tb;

  import svt_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int STIM_DEPTH         = 8192;
  localparam int EXPECT_DEPTH       = 4096;
  localparam int ERROR_LIMIT        = 32;
  localparam int VECTOR_REPORTS     = 4;

  localparam int RESET_CYCLES       = 10;
  localparam int RESET_QUIET_CYCLES = 16;
  localparam logic [7:0] RESET_MU   = 8'h5a;
  localparam int ENABLE_CYCLES      = 4;
  localparam int END_QUIET_CYCLES   = 16;
  localparam int END_DRAIN_CYCLES   = 200;
  localparam longint RUN_LIMIT_CYCLES  = 200000;
  localparam longint WAIT_LIMIT_CYCLES = 20000;

  localparam logic [7:0] OP_END     = 8'h00;
  localparam logic [7:0] OP_TONE    = 8'h01;
  localparam logic [7:0] OP_CONFIG  = 8'h02;
  localparam logic [7:0] OP_READY   = 8'h03;
  localparam logic [7:0] OP_IDLE    = 8'h04;

  localparam int LAST_BIT           = 157;

  // Event counts, in the order of the generator's counter word
  localparam int NUM_COUNTS         = 7;
  localparam int C_TONES            = 0;
  localparam int C_GROUPS           = 1;
  localparam int C_VECTORS          = 2;
  localparam int C_DROPPED          = 3;
  localparam int C_CONFLICTS        = 4;
  localparam int C_ABORTS           = 5;
  localparam int C_FLOORS           = 6;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   clk;
  logic                   rst_n;

  logic                   ti_valid;
  logic [TI_WIDTH-1:0]    ti_data;
  logic [CAL_WIDTH-1:0]   ti_cal;
  wire                    ti_credit;

  wire                    vo_valid;
  wire  [VO_WIDTH-1:0]    vo_data;
  logic                   vo_ready;

  logic                   cfg_enable;
  logic [7:0]             cfg_mu;
  logic                   cfg_flush;
  logic [7:0]             cfg_flush_mask;

  wire                    st_busy;
  wire                    st_group;
  wire                    st_err_drop;
  wire                    st_err_conflict;
  wire                    st_err_abort;
  wire                    st_err_floor;

  logic                   scan_en;
  logic                   scan_mode;
  logic [PART_CHAINS-1:0] scan_in;
  wire  [PART_CHAINS-1:0] scan_out;

  svt_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ti_valid        (ti_valid),
    .ti_data         (ti_data),
    .ti_cal          (ti_cal),
    .ti_credit       (ti_credit),
    .vo_valid        (vo_valid),
    .vo_data         (vo_data),
    .vo_ready        (vo_ready),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy),
    .st_group        (st_group),
    .st_err_drop     (st_err_drop),
    .st_err_conflict (st_err_conflict),
    .st_err_abort    (st_err_abort),
    .st_err_floor    (st_err_floor),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        stim_file;
  string        expect_file;
  real          period_ns;
  real          half_ns;
  real          quarter_ns;
  longint       cycle;
  int           errors;
  int           reports;
  int           wrong_vectors;
  int           first_wrong;
  bit           running;

  // case files: the first expect line holds the final counts, the others
  // the vectors in order, each with the stim event of its closing tone
  logic [287:0] stim_mem   [0:STIM_DEPTH-1];
  logic [127:0] expect_mem [0:EXPECT_DEPTH-1];
  int           expect_vectors;
  int           event_index;
  int           checkpoint;

  // tone port, as the distributor keeps it
  int           credits;
  int           last_distance;
  longint       sent_edge;

  // counts seen at the ports
  int           seen [NUM_COUNTS];
  int           credits_returned;

  // vo_ready pattern
  int           ready_percent;
  longint       ready_hold_until;
  logic [31:0]  ready_state;

  // tallies
  longint       credit_wait_cycles;
  longint       last_wait_cycles;
  longint       ready_low_cycles;
  longint       held_vector_cycles;
  int           last_credit_edges;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string count_name(input int index);
    case (index)
      C_TONES:     return "tones";
      C_GROUPS:    return "groups";
      C_VECTORS:   return "vectors";
      C_DROPPED:   return "dropped";
      C_CONFLICTS: return "conflicts";
      C_ABORTS:    return "aborts";
      default:     return "floors";
    endcase
  endfunction

  function automatic int count_of(input logic [127:0] word, input int index);
    return int'(word[112 - 16 * index +: 16]);
  endfunction

  function automatic string vector_text(input logic [VO_WIDTH-1:0] word);
    return $sformatf("station %0d local group %0d age %0d v %h", word[98:96], word[103:99],
                     word[108:104], word[95:0]);
  endfunction

  task automatic summary();
    $display("svt_part_tb: %0d cycles, tones %0d groups %0d vectors %0d dropped %0d conflicts %0d aborts %0d floors %0d",
             cycle, seen[C_TONES], seen[C_GROUPS], seen[C_VECTORS], seen[C_DROPPED],
             seen[C_CONFLICTS], seen[C_ABORTS], seen[C_FLOORS]);
    $display("svt_part_tb: %0d checkpoints, waits for a credit %0d cycles, for a queued last tone %0d cycles, last credit taken at %0d edges, vo_ready low %0d cycles, vector held %0d cycles",
             checkpoint, credit_wait_cycles, last_wait_cycles, last_credit_edges,
             ready_low_cycles, held_vector_cycles);
    if (wrong_vectors != 0)
      $display("svt_part_tb: %0d wrong vectors, the first is vector %0d", wrong_vectors,
               first_wrong);
  endtask

  task automatic finish_run();
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    reports++;
    $error("cycle %0d: %s", cycle, message);
    if (reports >= ERROR_LIMIT) begin
      $display("svt_part_tb: stopped after %0d reported errors", reports);
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    finish_run();
  endtask

  // Only the first few wrong vectors are reported, so that the counts at
  // the later checkpoints still show
  task automatic wrong_vector(input string message);
    wrong_vectors++;
    if (first_wrong == 0)
      first_wrong = seen[C_VECTORS] + 1;
    if (wrong_vectors <= VECTOR_REPORTS)
      fail(message);
    else
      errors++;
  endtask

  // ==========================================================================
  // Clock and timing points
  // ==========================================================================

  // Inputs change a quarter period after a rising edge and outputs are
  // sampled a quarter period before one, so the bench never races the
  // design's own edges.
  initial begin : clock_gen
    clk       = 1'b0;
    cycle     = 0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("svt_part_tb: clk period %0.3f ns", period_ns);
    half_ns    = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk   = 1'b1;
      cycle = cycle + 1;
      #(half_ns);
      clk   = 1'b0;
    end
  end

  task automatic at_drive();
    @(posedge clk);
    #(quarter_ns);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h6b8b_4567 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Each pass takes the values that the coming edge will see, and does the
  // distributor's credit accounting for that edge.
  initial begin : monitor
    bit                  held;
    logic [VO_WIDTH-1:0] held_data;
    logic [127:0]        expected;
    int                  credits_next;
    held = 1'b0;
    held_data = '0;
    @(posedge clk);
    forever begin
      @(negedge clk);
      #(quarter_ns);

      if (cycle > RUN_LIMIT_CYCLES)
        fatal($sformatf("watchdog: run passed %0d cycles", RUN_LIMIT_CYCLES));

      if (running) begin
        if ($isunknown({ti_credit, vo_valid, st_busy, st_group, st_err_drop, st_err_conflict,
                        st_err_abort, st_err_floor}))
          fail($sformatf("unknown output: ti_credit %b vo_valid %b st_busy %b events %b%b%b%b%b",
                         ti_credit, vo_valid, st_busy, st_group, st_err_drop, st_err_conflict,
                         st_err_abort, st_err_floor));
        if (scan_out !== '0)
          fail($sformatf("scan_out is %h outside scan mode", scan_out));

        // credits and the last tone in the queue
        credits_next = credits - int'(ti_valid) + int'(ti_credit === 1'b1);
        if (credits_next > QUEUE_DEPTH)
          fail($sformatf("ti_credit with no tone in the queue (%0d credits)", credits_next));
        if (ti_valid && ti_data[LAST_BIT])
          last_distance = QUEUE_DEPTH - credits_next;
        else if (ti_credit === 1'b1 && last_distance != 0)
          last_distance--;
        if (ti_valid && credits == 1)
          last_credit_edges++;
        credits = credits_next;
        if (ti_valid)
          seen[C_TONES]++;
        if (ti_credit === 1'b1)
          credits_returned++;

        // events
        if (st_group === 1'b1)
          seen[C_GROUPS]++;
        if (st_err_drop === 1'b1)
          seen[C_DROPPED]++;
        if (st_err_conflict === 1'b1)
          seen[C_CONFLICTS]++;
        if (st_err_abort === 1'b1)
          seen[C_ABORTS]++;
        if (st_err_floor === 1'b1)
          seen[C_FLOORS]++;

        // vectors
        if (held && (vo_valid !== 1'b1 || vo_data !== held_data))
          fail($sformatf("vo_valid or vo_data changed before vo_ready: held %s, now valid %b %s",
                         vector_text(held_data), vo_valid, vector_text(vo_data)));
        if (vo_valid === 1'b1 && $isunknown(vo_data))
          fail($sformatf("unknown vo_data %h", vo_data));
        if (vo_ready !== 1'b1)
          ready_low_cycles++;
        if (vo_valid === 1'b1 && vo_ready !== 1'b1)
          held_vector_cycles++;
        if (vo_valid === 1'b1 && vo_ready === 1'b1) begin
          if (seen[C_VECTORS] >= expect_vectors) begin
            fail($sformatf("vector %0d beyond the %0d expected: %s", seen[C_VECTORS] + 1,
                           expect_vectors, vector_text(vo_data)));
          end else begin
            expected = expect_mem[1 + seen[C_VECTORS]];
            if (vo_data !== expected[VO_WIDTH-1:0])
              wrong_vector($sformatf("vector %0d (group closed by stim event %0d): expected %s, seen %s",
                             seen[C_VECTORS] + 1, expected[127:112],
                             vector_text(expected[VO_WIDTH-1:0]), vector_text(vo_data)));
          end
          seen[C_VECTORS]++;
        end
        held      = vo_valid === 1'b1 && vo_ready !== 1'b1;
        held_data = vo_data;
      end
    end
  end

  // ==========================================================================
  // Vector port ready
  // ==========================================================================

  initial begin : ready_driver
    vo_ready = 1'b1;
    @(posedge clk);
    forever begin
      at_drive();
      if (cycle < ready_hold_until) begin
        vo_ready = 1'b0;
      end else if (ready_percent == 0) begin
        vo_ready = 1'b1;
      end else begin
        ready_state = next_random(ready_state);
        vo_ready    = (ready_state % 100) >= ready_percent;
      end
    end
  end

  // ==========================================================================
  // Checks at quiet points
  // ==========================================================================

  // Waits until st_busy has been low for the given number of cycles, with
  // no tone offered
  task automatic wait_quiet(input int quiet, input string what);
    int     low;
    longint since;
    low   = 0;
    since = cycle;
    at_drive();
    ti_valid = 1'b0;
    forever begin
      low = (st_busy === 1'b0) ? low + 1 : 0;
      if (low >= quiet)
        break;
      if (cycle - since > WAIT_LIMIT_CYCLES)
        fatal($sformatf("%s: partition still busy after %0d cycles", what, WAIT_LIMIT_CYCLES));
      at_drive();
    end
  endtask

  task automatic compare_counts(input logic [127:0] word, input string what);
    for (int c = 0; c < NUM_COUNTS; c++)
      if (seen[c] != count_of(word, c))
        fail($sformatf("%s: %s expected %0d, seen %0d", what, count_name(c), count_of(word, c),
                       seen[c]));
    if (credits != QUEUE_DEPTH)
      fail($sformatf("%s: %0d credits back, expected %0d", what, credits, QUEUE_DEPTH));
  endtask

  // Every output but vo_data must stay low after reset until the partition
  // is given a tone or a flush
  task automatic check_reset_quiet();
    string high;
    for (int i = 0; i < RESET_QUIET_CYCLES; i++) begin
      @(negedge clk);
      #(quarter_ns);
      high = "";
      if (st_busy !== 1'b0)         high = {high, " st_busy"};
      if (st_group !== 1'b0)        high = {high, " st_group"};
      if (st_err_drop !== 1'b0)     high = {high, " st_err_drop"};
      if (st_err_conflict !== 1'b0) high = {high, " st_err_conflict"};
      if (st_err_abort !== 1'b0)    high = {high, " st_err_abort"};
      if (st_err_floor !== 1'b0)    high = {high, " st_err_floor"};
      if (vo_valid !== 1'b0)        high = {high, " vo_valid"};
      if (ti_credit !== 1'b0)       high = {high, " ti_credit"};
      if (high != "")
        fail($sformatf("after reset, with no tone or flush given:%s not low", high));
      at_drive();
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_tone(input logic [15:0] gap, input logic [255:0] payload);
    bit     last;
    longint since;
    last  = payload[96 + LAST_BIT];
    since = cycle;
    at_drive();
    ti_valid = 1'b0;
    while (cycle + 1 < sent_edge + longint'(gap) || credits == 0 || (last && last_distance != 0)) begin
      if (cycle + 1 >= sent_edge + longint'(gap)) begin
        if (credits == 0)
          credit_wait_cycles++;
        else
          last_wait_cycles++;
      end
      if (cycle - since > WAIT_LIMIT_CYCLES)
        fatal($sformatf("stim event %0d: tone not sent after %0d cycles (%0d credits, last tone %0d deep)",
                        event_index, WAIT_LIMIT_CYCLES, credits, last_distance));
      at_drive();
    end
    ti_valid = 1'b1;
    ti_data  = payload[96 +: TI_WIDTH];
    if (last)
      ti_cal = payload[CAL_WIDTH-1:0];
    sent_edge = cycle + 1;
  endtask

  initial begin : driver
    logic [287:0] entry;
    logic [7:0]   op;
    logic [15:0]  arg;
    logic [255:0] payload;
    logic [191:0] noise;
    logic [31:0]  noise_state;

    rst_n            = 1'b0;
    ti_valid         = 1'b0;
    ti_data          = '0;
    ti_cal           = '0;
    cfg_enable       = 1'b0;
    cfg_mu           = 8'd0;
    cfg_flush        = 1'b0;
    cfg_flush_mask   = 8'd0;
    scan_en          = 1'b0;
    scan_mode        = 1'b0;
    scan_in          = '0;
    running          = 1'b0;
    errors           = 0;
    reports          = 0;
    wrong_vectors    = 0;
    first_wrong      = 0;
    credits          = QUEUE_DEPTH;
    last_distance    = 0;
    sent_edge        = 0;
    checkpoint       = 0;
    ready_percent    = 0;
    ready_hold_until = 0;
    ready_state      = 32'd1;
    credits_returned = 0;

    credit_wait_cycles = 0;
    last_wait_cycles   = 0;
    ready_low_cycles   = 0;
    held_vector_cycles = 0;
    last_credit_edges  = 0;

    foreach (seen[c])
      seen[c] = 0;

    // case files
    stim_file   = "tests/cases/part_bound.stim";
    expect_file = "tests/cases/part_bound.expect";
    void'($value$plusargs("stim=%s", stim_file));
    void'($value$plusargs("expect=%s", expect_file));
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '1;
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);
    expect_vectors = count_of(expect_mem[0], C_VECTORS);
    if (expect_mem[0] === '1 || $isunknown(expect_mem[0]))
      fatal($sformatf("no counts in %s", expect_file));
    if (expect_mem[expect_vectors] === '1 || expect_mem[expect_vectors + 1] !== '1)
      fatal($sformatf("%s does not hold the %0d vectors of its first line", expect_file,
                      expect_vectors));
    $display("svt_part_tb: %s, %0d vectors expected", stim_file, expect_vectors);

    // Reset with a flush of every station requested and a new tone offered
    // on every edge, the last one included, so that a register that misses
    // its reset shows up after release.
    cfg_enable     = 1'b1;
    cfg_mu         = RESET_MU;
    cfg_flush      = 1'b1;
    cfg_flush_mask = 8'hff;
    ti_valid       = 1'b1;
    noise_state    = 32'h2545_f491;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      for (int w = 0; w < 6; w++) begin
        noise_state         = next_random(noise_state);
        noise[32 * w +: 32] = noise_state;
      end
      ti_data           = noise[TI_WIDTH-1:0];
      ti_data[LAST_BIT] = i[0];
      ti_cal            = noise[191 -: CAL_WIDTH];
      at_drive();
    end

    // release, then stay quiet
    rst_n          = 1'b1;
    running        = 1'b1;
    ti_valid       = 1'b0;
    ti_data        = '0;
    ti_cal         = '0;
    cfg_enable     = 1'b0;
    cfg_mu         = 8'd0;
    cfg_flush      = 1'b0;
    cfg_flush_mask = 8'd0;
    check_reset_quiet();

    for (event_index = 0; event_index < STIM_DEPTH; event_index++) begin
      entry   = stim_mem[event_index];
      op      = entry[287:280];
      arg     = entry[279:264];
      payload = entry[255:0];
      if ($isunknown(entry) || entry === '1)
        fatal($sformatf("stim event %0d is not in %s", event_index, stim_file));
      case (op)
        OP_TONE: begin
          send_tone(arg, payload);
        end
        OP_CONFIG: begin
          at_drive();
          ti_valid   = 1'b0;
          cfg_mu     = payload[7:0];
          cfg_enable = payload[8];
          repeat (ENABLE_CYCLES)
            at_drive();
        end
        OP_READY: begin
          ready_percent    = int'(payload[7:0]);
          ready_state      = payload[47:16];
          ready_hold_until = cycle + longint'(payload[79:48]);
        end
        OP_IDLE: begin
          wait_quiet(int'(arg), $sformatf("checkpoint %0d", checkpoint + 1));
          checkpoint++;
          compare_counts(payload[127:0], $sformatf("checkpoint %0d (stim event %0d)", checkpoint,
                                                   event_index));
        end
        OP_END: begin
          break;
        end
        default: begin
          fatal($sformatf("stim event %0d: unknown op %h", event_index, op));
        end
      endcase
    end

    // drain, then look for anything late
    ready_percent    = 0;
    ready_hold_until = 0;
    wait_quiet(END_QUIET_CYCLES, "end of case");
    repeat (END_DRAIN_CYCLES)
      at_drive();
    compare_counts(expect_mem[0], "end of case");
    if (last_distance != 0)
      fail($sformatf("end of case: a last tone is still %0d deep in the queue", last_distance));
    if (credits_returned != seen[C_TONES])
      fail($sformatf("end of case: %0d credits returned for %0d tones", credits_returned,
                     seen[C_TONES]));
    finish_run();
  end

endmodule
