// Jerez-OGF top-level testbench

`timescale 1ns/1ps

module jerez_ogf_tb;

  localparam int BINS = 65536;
  localparam int ROWS = 512;
  localparam int SLOTS = 4;
  localparam int ROW_LATENCY = 1044;
  localparam int MEAS_DELAY = 1024;
  localparam int RING = 2048;
  localparam int MAX_ERRORS = 60;

  // register offsets
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_COMMIT = 12'h008;
  localparam logic [11:0] A_EGO_X = 12'h010;
  localparam logic [11:0] A_EGO_Y = 12'h014;
  localparam logic [11:0] A_YAW = 12'h018;
  localparam logic [11:0] A_LAYOUT = 12'h01C;
  localparam logic [11:0] A_GAINS = 12'h020;
  localparam logic [11:0] A_DET_MIN = 12'h024;
  localparam logic [11:0] A_TABLE_ADDR = 12'h030;
  localparam logic [11:0] A_TABLE_DATA = 12'h034;
  localparam logic [11:0] A_ERROR_COUNT = 12'h040;
  localparam logic [11:0] A_SATURATION_COUNT = 12'h044;
  localparam logic [11:0] A_CONFLICT_COUNT = 12'h048;
  localparam logic [11:0] A_INVALID_COUNT = 12'h04C;
  localparam logic [11:0] A_FRAME_COUNT = 12'h050;
  localparam logic [11:0] A_FALLBACK_COUNT = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h4F47_4631;

  // The changed bridge takes no transfer while the ended access phase is
  // held, and takes a back-to-back transfer in its access phase.
  localparam bit HOLDS_ENDED_ACCESS = ogf_tb_revision::HOLDS_ENDED_ACCESS;

  localparam logic [11:0] LISTED [17] = '{A_ID, A_STATUS, A_COMMIT, A_EGO_X, A_EGO_Y, A_YAW, A_LAYOUT, A_GAINS,
                                          A_DET_MIN, A_TABLE_ADDR, A_TABLE_DATA, A_ERROR_COUNT,
                                          A_SATURATION_COUNT, A_CONFLICT_COUNT, A_INVALID_COUNT, A_FRAME_COUNT,
                                          A_FALLBACK_COUNT};

  // offsets that the register map leaves out
  localparam logic [11:0] UNLISTED [8] = '{12'h00C, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h058, 12'h100, 12'hFFC};

  // STATUS fields
  localparam int S_PROTOCOL_ERROR = 0;
  localparam int S_CORE_RESET = 1;
  localparam int S_FRAME_ACTIVE = 2;
  localparam int S_READY = 3;

  // clocks and resets
  real period_ns = 1.0;
  real pclk_half_ns = 5.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // ports
  logic         grid_in_tvalid;
  logic [127:0] grid_in_tdata;
  logic [3:0]   grid_in_tuser;
  logic         meas_tvalid;
  logic [63:0]  meas_tdata;
  logic         meas_tuser;
  logic         grid_out_tvalid;
  logic [127:0] grid_out_tdata;
  logic [3:0]   grid_out_tuser;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  jerez_ogf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .grid_in_tvalid  (grid_in_tvalid),
    .grid_in_tdata   (grid_in_tdata),
    .grid_in_tuser   (grid_in_tuser),
    .meas_tvalid     (meas_tvalid),
    .meas_tdata      (meas_tdata),
    .meas_tuser      (meas_tuser),
    .grid_out_tvalid (grid_out_tvalid),
    .grid_out_tdata  (grid_out_tdata),
    .grid_out_tuser  (grid_out_tuser),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ogf_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Case data

  logic [39:0] grid_mem [SLOTS][BINS];
  logic [31:0] meas_mem [SLOTS][BINS];
  logic [39:0] expect_mem [SLOTS][BINS];
  logic [31:0] cfg_mem [SLOTS][9];
  logic [31:0] count_mem [SLOTS][4];
  logic [31:0] table_mem [SLOTS][256];
  bit          has_counts [SLOTS];
  bit          has_cfg [SLOTS];

  logic [39:0] load40 [BINS];
  logic [31:0] load32 [BINS];
  logic [31:0] load_small [256];

  string test_name;
  int    errors = 0;
  bit    finished = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR: %0t %s", $time, message);
  endfunction

  task automatic need_file(string path);
    if (!file_exists(path)) begin
      $display("ERROR: missing case file %s", path);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic read_sparse40(string path);
    for (int i = 0; i < BINS; i++)
      load40[i] = '0;
    need_file(path);
    $readmemh(path, load40);
  endtask

  task automatic read_sparse32(string path);
    for (int i = 0; i < BINS; i++)
      load32[i] = '0;
    need_file(path);
    $readmemh(path, load32);
  endtask

  task automatic read_small(string path, int words);
    for (int i = 0; i < 256; i++)
      load_small[i] = '0;
    need_file(path);
    $readmemh(path, load_small, 0, words - 1);
  endtask

  // Load one frame of a case into a slot. A frame with expectations only
  // (an alternative outcome) has no grid or measurement file.
  task automatic load_frame(int slot, string name, string frame, bit inputs);
    string base;
    base = {"tests/cases/", name, "/frame", frame};
    $display("[tb] loading %s", base);

    if (inputs) begin
      read_sparse40({base, ".grid.hex"});
      for (int i = 0; i < BINS; i++)
        grid_mem[slot][i] = load40[i];
      read_sparse32({base, ".meas.hex"});
      for (int i = 0; i < BINS; i++)
        meas_mem[slot][i] = load32[i];
    end

    read_sparse40({base, ".expect.hex"});
    for (int i = 0; i < BINS; i++)
      expect_mem[slot][i] = load40[i];

    has_cfg[slot] = inputs || file_exists({base, ".cfg"});
    if (has_cfg[slot]) begin
      read_small({base, ".cfg"}, 9);
      for (int i = 0; i < 9; i++)
        cfg_mem[slot][i] = load_small[i];
    end

    has_counts[slot] = file_exists({base, ".counts"});
    if (has_counts[slot]) begin
      read_small({base, ".counts"}, 4);
      for (int i = 0; i < 4; i++)
        count_mem[slot][i] = load_small[i];
    end

    read_small({"tests/cases/", name, "/table.hex"}, 256);
    for (int i = 0; i < 256; i++)
      table_mem[slot][i] = load_small[i];
  endtask

  function automatic int cfg_layout(int slot);
    return int'(cfg_mem[slot][3][0]);
  endfunction

  function automatic int cfg_sensor(int slot);
    return int'(cfg_mem[slot][8][2:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 100 MHz with an odd phase against clk
  initial begin
    #3.7;
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  longint cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge pclk);
  endtask

  // Commands to the stream driver are written in the middle of the high
  // phase, so that the driver sees them at the next falling edge.
  task automatic sync_cmd();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // ---------------------------------------------------------------------------
  // Stream driver

  typedef struct {
    int slot;
    int alt;
    int sensor;
    int length;
    int gap;
    bit checked;
    bit no_sof;
    bit error_at_start;
    bit error_at_end;
    int sof_inject_at;
    int meas_drop_at;
    int meas_sof_at;
    longint start_edge;
  } frame_t;

  frame_t frame_queue[$];
  frame_t cur;
  bit     cur_active = 0;
  int     cur_idx = 0;
  int     cur_serial = 0;
  int     serial = 0;
  longint idle_count = 64'd1000000;
  bit     random_streams = 0;
  bit     meas_mirror = 1;

  longint sof_edge_of [1024];
  longint meas_sof_edge_of [1024];

  // measurement mirror, the grid stream delayed by 1,024 cycles
  bit mr_valid [MEAS_DELAY];
  bit mr_sof [MEAS_DELAY];
  int mr_slot [MEAS_DELAY];
  int mr_idx [MEAS_DELAY];
  int mr_serial [MEAS_DELAY];
  int inj_serial = -1;
  int inj_drop = -1;
  int inj_sof = -1;

  // expected outputs, indexed by the edge that samples them
  bit     sb_mode [RING];
  bit     sb_optional [RING];
  int     sb_slot [RING];
  int     sb_alt [RING];
  int     sb_idx [RING];
  int     sb_sensor [RING];
  int     sb_serial [RING];
  int     sb_pending = 0;

  function automatic frame_t new_frame(int slot, int sensor, int gap);
    frame_t f;
    f.slot = slot;
    f.alt = -1;
    f.sensor = sensor;
    f.length = BINS;
    f.gap = gap;
    f.checked = 1;
    f.no_sof = 0;
    f.error_at_start = 0;
    f.error_at_end = 0;
    f.sof_inject_at = -1;
    f.meas_drop_at = -1;
    f.meas_sof_at = -1;
    f.start_edge = 0;
    return f;
  endfunction

  // Outputs sampled at first_optional and later may be missing, and from
  // first_zero on none may be valid.
  function automatic void abandon_outputs(longint first_optional, longint first_zero);
    if (cur_active)
      cur.checked = 0;
    for (longint e = first_optional; e < first_optional + ROW_LATENCY + 8; e++) begin
      int k;
      k = int'(e % RING);
      if (sb_mode[k]) begin
        if (e < first_zero) begin
          sb_optional[k] = 1;
        end
        else begin
          sb_mode[k] = 0;
          sb_pending--;
        end
      end
    end
    fig_queue.delete();
    $display("[tb] %0t frames in flight abandoned: outputs optional from edge %0d, none from edge %0d",
             $time, first_optional, first_zero);
  endfunction

  // offending input sampled at edge t
  longint last_abort_edge = -1000;

  function automatic void protocol_abort(longint t);
    last_abort_edge = t;
    abandon_outputs(t + 2, t + 3);
  endfunction

  function automatic void clear_meas_ring();
    for (int i = 0; i < MEAS_DELAY; i++)
      mr_valid[i] = 0;
  endfunction

  function automatic void drive_streams(longint e);
    logic         gv;
    logic [127:0] gd;
    logic [3:0]   gu;
    logic         mv;
    logic [63:0]  md;
    logic         mu;
    int           k;

    gv = 0;
    gu = '0;
    gd = {$urandom(), $urandom(), $urandom(), $urandom()};
    md = {$urandom(), $urandom()};
    k = int'(e % MEAS_DELAY);

    if (random_streams) begin
      gv = 1'($urandom_range(0, 1));
      gu = 4'($urandom());
      mv = 1'($urandom_range(0, 1));
      mu = 1'($urandom());
      mr_valid[k] = 0;
      grid_in_tvalid = gv;
      grid_in_tdata = gd;
      grid_in_tuser = gu;
      meas_tvalid = mv;
      meas_tdata = md;
      meas_tuser = mu;
      return;
    end

    // measurements of the bin sent 1,024 cycles ago
    mv = meas_mirror && mr_valid[k];
    mu = mv && mr_sof[k];
    if (mv && mr_slot[k] >= 0)
      md[31:0] = meas_mem[mr_slot[k]][mr_idx[k]];
    if (mv && mr_serial[k] == inj_serial) begin
      if (mr_idx[k] == inj_drop) begin
        mv = 0;
        mu = 0;
        $display("[tb] %0t measurement valid dropped at edge %0d", $time, e);
        protocol_abort(e);
      end
      if (mr_idx[k] == inj_sof) begin
        mu = 1;
        $display("[tb] %0t measurement start of frame on bin %0d at edge %0d", $time, mr_idx[k], e);
        protocol_abort(e);
      end
    end
    if (mu && mr_serial[k] < 1024)
      meas_sof_edge_of[mr_serial[k]] = e;
    mr_valid[k] = 0;

    // start the next queued frame once its gap has passed
    if (!cur_active && frame_queue.size() > 0 && idle_count >= longint'(frame_queue[0].gap) &&
        e >= frame_queue[0].start_edge) begin
      cur = frame_queue.pop_front();
      cur_active = 1;
      cur_idx = 0;
      serial++;
      cur_serial = serial;
      sof_edge_of[serial % 1024] = e;
      meas_sof_edge_of[serial % 1024] = e + MEAS_DELAY;
      inj_serial = serial;
      inj_drop = cur.meas_drop_at;
      inj_sof = cur.meas_sof_at;
      $display("[tb] %0t %s %0d starts at edge %0d after %0d idle cycles (slot %0d, %0d bins)",
               $time, pick(cur.no_sof, "stray burst", "frame"), serial, e, idle_count, cur.slot, cur.length);
      if (cur.error_at_start)
        protocol_abort(e);
      if (cur.checked)
        fig_queue.push_back(serial);
    end

    if (cur_active) begin
      int  idx;
      bit  stop;
      idx = cur_idx;
      stop = 0;
      gv = 1;
      if (cur.slot >= 0)
        gd[39:0] = grid_mem[cur.slot][idx];
      gu = {3'(cur.sensor), idx == 0 && !cur.no_sof};
      if (idx == cur.sof_inject_at) begin
        gu[0] = 1;
        stop = 1;
        $display("[tb] %0t start of frame inside frame %0d at bin %0d, edge %0d", $time, cur_serial, idx, e);
        protocol_abort(e);
      end

      if (cur.checked) begin
        int j;
        j = int'((e + ROW_LATENCY) % RING);
        if (sb_mode[j])
          fail($sformatf("expectation ring overrun at edge %0d", e + ROW_LATENCY));
        sb_mode[j] = 1;
        sb_optional[j] = 0;
        sb_slot[j] = cur.slot;
        sb_alt[j] = cur.alt;
        sb_idx[j] = idx;
        sb_sensor[j] = cur.sensor;
        sb_serial[j] = cur_serial;
        sb_pending++;
      end

      mr_valid[k] = 1;
      mr_sof[k] = gu[0];
      mr_slot[k] = cur.slot;
      mr_idx[k] = idx;
      mr_serial[k] = cur_serial;

      cur_idx++;
      if (stop || cur_idx == cur.length) begin
        cur_active = 0;
        idle_count = 0;
        if (cur.error_at_end && !stop) begin
          $display("[tb] %0t grid stream stops inside frame %0d after %0d bins", $time, cur_serial, cur_idx);
          protocol_abort(e + 1);
        end
      end
    end
    else begin
      idle_count++;
    end

    grid_in_tvalid = gv;
    grid_in_tdata = gd;
    grid_in_tuser = gu;
    meas_tvalid = mv;
    meas_tdata = md;
    meas_tuser = mu;
  endfunction

  function automatic bit driver_idle();
    return !cur_active && frame_queue.size() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks and figures

  bit     checks_on = 0;
  int     fig_queue [$];
  int     fig_serial = -1;
  int     fig_idx = 0;
  longint fig_row_latency = -1;
  longint fig_meas_latency = -1;
  longint fig_frame_cycles = -1;
  longint fig_frame_start = -1;
  longint fig_frame_end = -1;
  longint bins_checked = 0;

  // race between two expectations of one frame
  bit     race_primary_ok = 1;
  bit     race_alt_ok = 1;
  longint race_bins = 0;
  longint race_distinct = 0;

  // measurement impulses
  bit     impulse_mode = 0;
  int     impulses_seen = 0;

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string bin_name(int idx);
    return $sformatf("(%0d,%0d)", idx / 128, idx % 128);
  endfunction

  function automatic string fields(logic [39:0] w);
    return $sformatf("mo %0d mf %0d vr %0d vt %0d u %0d", w[8:0], w[17:9], $signed(w[25:18]),
                     $signed(w[33:26]), $signed(w[39:34]));
  endfunction

  function automatic void check_outputs(longint e);
    int k;
    bit mode;
    bit optional;
    k = int'(e % RING);
    mode = sb_mode[k];
    optional = sb_optional[k];
    sb_mode[k] = 0;
    if (mode)
      sb_pending--;
    if (!checks_on)
      return;

    if (scan_out !== 8'h00)
      fail($sformatf("scan_out %h in functional mode", scan_out));

    if (grid_out_tvalid !== 1'b1) begin
      if (grid_out_tvalid !== 1'b0)
        fail($sformatf("grid_out_tvalid is %b at edge %0d", grid_out_tvalid, e));
      if (grid_out_tdata !== '0 || grid_out_tuser !== '0)
        fail($sformatf("grid_out_tdata %h tuser %h while tvalid is 0 at edge %0d",
                       grid_out_tdata, grid_out_tuser, e));
      if (mode && !optional)
        fail($sformatf("frame %0d bin %s missing at edge %0d", sb_serial[k], bin_name(sb_idx[k]), e));
      return;
    end

    if (!mode) begin
      fail($sformatf("unexpected output bin at edge %0d: %h user %h", e, grid_out_tdata[39:0], grid_out_tuser));
    end
    else begin
      logic [39:0] want;
      logic [3:0]  user;
      bit          match;
      want = expect_mem[sb_slot[k]][sb_idx[k]];
      user = {3'(sb_sensor[k]), sb_idx[k] == 0};
      match = grid_out_tdata[39:0] === want;
      if (sb_alt[k] >= 0) begin
        logic [39:0] other;
        bit          match_other;
        other = expect_mem[sb_alt[k]][sb_idx[k]];
        match_other = grid_out_tdata[39:0] === other;
        race_bins++;
        if (other !== want)
          race_distinct++;
        if (!match)
          race_primary_ok = 0;
        if (!match_other)
          race_alt_ok = 0;
        if (!match && match_other)
          match = 1;
        else if (!match)
          fail($sformatf("frame %0d bin %s at edge %0d: got %s, expected %s or %s", sb_serial[k],
                         bin_name(sb_idx[k]), e, fields(grid_out_tdata[39:0]), fields(want), fields(other)));
      end
      else if (!match) begin
        fail($sformatf("frame %0d bin %s at edge %0d: got %s, expected %s", sb_serial[k], bin_name(sb_idx[k]),
                       e, fields(grid_out_tdata[39:0]), fields(want)));
      end
      if (grid_out_tdata[127:40] !== '0)
        fail($sformatf("frame %0d bin %s: bits 127:40 are %h", sb_serial[k], bin_name(sb_idx[k]),
                       grid_out_tdata[127:40]));
      if (grid_out_tuser !== user)
        fail($sformatf("frame %0d bin %s: tuser %h, expected %h", sb_serial[k], bin_name(sb_idx[k]),
                       grid_out_tuser, user));
      bins_checked++;
    end

    // Figures: the bin is identified by its place in the output stream, not
    // by the expectation.
    if (grid_out_tuser[0] === 1'b1) begin
      fig_serial = -1;
      while (fig_queue.size() > 0 && sof_edge_of[fig_queue[0] % 1024] + ROW_LATENCY + 64 < e)
        void'(fig_queue.pop_front());
      if (fig_queue.size() > 0)
        fig_serial = fig_queue.pop_front();
      fig_idx = 0;
    end
    else if (fig_serial >= 0) begin
      fig_idx++;
    end
    if (fig_serial >= 0 && fig_idx < BINS) begin
      longint latency;
      longint meas_latency;
      latency = e - (sof_edge_of[fig_serial % 1024] + fig_idx);
      meas_latency = e - (meas_sof_edge_of[fig_serial % 1024] + fig_idx);
      if (fig_idx % 128 == 0 && latency > fig_row_latency)
        fig_row_latency = latency;
      if (meas_latency > fig_meas_latency)
        fig_meas_latency = meas_latency;
      if (fig_idx == 0 && fig_frame_start < 0)
        fig_frame_start = sof_edge_of[fig_serial % 1024];
      if (fig_idx == BINS - 1) begin
        longint frame_cycles;
        frame_cycles = e - sof_edge_of[fig_serial % 1024];
        if (frame_cycles > fig_frame_cycles)
          fig_frame_cycles = frame_cycles;
        fig_frame_end = e;
        $display("[tb] %0t frame %0d complete at edge %0d, %0d cycles from its first bin",
                 $time, fig_serial, e, frame_cycles);
      end
      else if (fig_idx % (64 * 128) == 127) begin
        $display("[tb] %0t frame %0d rows up to %0d out", $time, fig_serial, fig_idx / 128);
      end
      if (impulse_mode && meas_mem[0][fig_idx] != 0) begin
        impulses_seen++;
        $display("[tb] impulse at bin %s: measurement sampled at edge %0d, output at edge %0d (%s)",
                 bin_name(fig_idx), meas_sof_edge_of[fig_serial % 1024] + fig_idx, e,
                 fields(grid_out_tdata[39:0]));
        if (meas_latency != 20)
          fail($sformatf("impulse at bin %s leaves %0d cycles after its measurement", bin_name(fig_idx),
                         meas_latency));
        if (grid_out_tdata[39:0] !== expect_mem[0][fig_idx] || expect_mem[0][fig_idx] == 0)
          fail($sformatf("impulse at bin %s does not leave at its own column", bin_name(fig_idx)));
      end
    end

    if (errors > MAX_ERRORS && !finished) begin
      finished = 1;
      $display("[tb] too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    longint e;
    e = cyc + 1;
    check_outputs(e);
    drive_streams(e);
  end

  task automatic wait_idle(int extra);
    int guard;
    guard = 0;
    while (!driver_idle() || sb_pending > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 1000000) begin
        fail("stream driver never went idle");
        break;
      end
    end
    clk_cycles(extra);
  endtask

  // wait until the driver has sent the given bin of the current frame
  task automatic wait_bin(int target_serial, int bin);
    while (!(cur_serial == target_serial && (cur_idx > bin || !cur_active)) && cur_serial <= target_serial)
      @(posedge clk);
  endtask

  task automatic wait_frame_start(int target_serial);
    while (cur_serial < target_serial)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Register access

  // A single process runs every transfer, so that callers only post a
  // request. That keeps the transfer's code from being copied into each
  // call site by the simulator.
  bit          request_pending = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_slverr;
  bit          response_aborted;
  bit          request_plan = 0;

  initial begin
    forever begin
      wait (request_pending);
      if (request_plan)
        apb.run_plan(response_aborted);
      else
        apb.transfer(request_write, request_address, request_wdata, response_rdata, response_slverr,
                     response_aborted);
      request_pending = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_pending = 1;
    wait (!request_pending);
    rdata = response_rdata;
    slverr = response_slverr;
    aborted = response_aborted;
  endtask

  task automatic reg_xfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr);
    bit aborted;
    apb_transfer(write, address, wdata, rdata, slverr, aborted);
    if (aborted)
      fail($sformatf("APB transfer to %h abandoned", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    reg_xfer(1, address, data, rdata, slverr);
    if (slverr)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    reg_xfer(0, address, '0, data, slverr);
    if (slverr)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, value, mask));
  endtask

  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input string what);
    logic [31:0] rdata;
    bit          slverr;
    reg_xfer(write, address, wdata, rdata, slverr);
    if (!slverr)
      fail($sformatf("%s: %s of %h was not refused", what, write ? "write" : "read", address));
  endtask

  // Check STATUS fields; -1 leaves a field unchecked.
  task automatic status_expect(int protocol_error, int core_reset, int frame_active, int ready, int cause,
                               string what);
    logic [31:0] s;
    reg_read(A_STATUS, s);
    if (protocol_error >= 0 && s[S_PROTOCOL_ERROR] != protocol_error[0])
      fail($sformatf("%s: STATUS %h, PROTOCOL_ERROR should be %0d", what, s, protocol_error));
    if (core_reset >= 0 && s[S_CORE_RESET] != core_reset[0])
      fail($sformatf("%s: STATUS %h, CORE_RESET should be %0d", what, s, core_reset));
    if (frame_active >= 0 && s[S_FRAME_ACTIVE] != frame_active[0])
      fail($sformatf("%s: STATUS %h, FRAME_ACTIVE should be %0d", what, s, frame_active));
    if (ready >= 0 && s[S_READY] != ready[0])
      fail($sformatf("%s: STATUS %h, READY should be %0d", what, s, ready));
    if (cause >= 0 && s[10:8] != 3'(cause))
      fail($sformatf("%s: STATUS %h, ERROR_CAUSE should be %0d", what, s, cause));
    if ((s & ~32'h0000_070F) != 0)
      fail($sformatf("%s: STATUS %h has unlisted bits set", what, s));
  endtask

  task automatic wait_ready();
    logic [31:0] s;
    for (int i = 0; i < 200; i++) begin
      reg_read(A_STATUS, s);
      if (s[S_READY])
        return;
    end
    fail("STATUS.READY never came");
  endtask

  task automatic stage_set(int slot);
    reg_write(A_EGO_X, {16'h0, cfg_mem[slot][0][15:0]});
    reg_write(A_EGO_Y, {16'h0, cfg_mem[slot][1][15:0]});
    reg_write(A_YAW, {16'h0, cfg_mem[slot][2][15:0]});
    reg_write(A_LAYOUT, {31'h0, cfg_mem[slot][3][0]});
    reg_write(A_GAINS, {8'h0, cfg_mem[slot][6][7:0], cfg_mem[slot][5][7:0], cfg_mem[slot][4][7:0]});
    reg_write(A_DET_MIN, {23'h0, cfg_mem[slot][7][8:0]});
  endtask

  task automatic staged_expect(int slot, string what);
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, {16'h0, cfg_mem[slot][0][15:0]}, what);
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, {16'h0, cfg_mem[slot][1][15:0]}, what);
    reg_expect(A_YAW, 32'hFFFF_FFFF, {16'h0, cfg_mem[slot][2][15:0]}, what);
    reg_expect(A_LAYOUT, 32'hFFFF_FFFF, {31'h0, cfg_mem[slot][3][0]}, what);
    reg_expect(A_GAINS, 32'hFFFF_FFFF, {8'h0, cfg_mem[slot][6][7:0], cfg_mem[slot][5][7:0], cfg_mem[slot][4][7:0]},
               what);
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, {23'h0, cfg_mem[slot][7][8:0]}, what);
  endtask

  task automatic commit();
    reg_write(A_COMMIT, 32'h1);
  endtask

  // write entries first to last of the table; inverted data marks entries
  // that a frame must not use
  task automatic load_table(int slot, int first, int last, bit inverted);
    $display("[tb] %0t loading table entries %0d to %0d%s", $time, first, last, pick(inverted, ", inverted", ""));
    for (int i = first; i <= last; i++) begin
      reg_write(A_TABLE_ADDR, i);
      reg_write(A_TABLE_DATA, inverted ? ~table_mem[slot][i] : table_mem[slot][i]);
    end
  endtask

  task automatic table_expect(int entry, logic [31:0] value, string what);
    reg_write(A_TABLE_ADDR, entry);
    reg_expect(A_TABLE_DATA, 32'hFFFF_FFFF, value, what);
  endtask

  task automatic read_counters(output logic [31:0] c [6]);
    reg_read(A_ERROR_COUNT, c[0]);
    reg_read(A_SATURATION_COUNT, c[1]);
    reg_read(A_CONFLICT_COUNT, c[2]);
    reg_read(A_INVALID_COUNT, c[3]);
    reg_read(A_FRAME_COUNT, c[4]);
    reg_read(A_FALLBACK_COUNT, c[5]);
  endtask

  // counters against the sum of the frames' expected increments
  task automatic counters_expect(int error_count, int frame_count, int slot_a, int slot_b, int slot_c,
                                 bit counts_required = 1, int slot_d = -1);
    logic [31:0] c [6];
    int          slots [4];
    logic [31:0] want [4];
    bit          known;
    slots = '{slot_a, slot_b, slot_c, slot_d};
    want = '{0, 0, 0, 0};
    known = 1;
    foreach (slots[n]) begin
      if (slots[n] >= 0) begin
        if (!has_counts[slots[n]])
          known = 0;
        for (int i = 0; i < 4; i++)
          want[i] += count_mem[slots[n]][i];
      end
    end
    read_counters(c);
    $display("[tb] counters: errors %0d saturation %0d conflict %0d invalid %0d frames %0d fallback %0d",
             c[0], c[1], c[2], c[3], c[4], c[5]);
    if (error_count >= 0 && c[0] != error_count)
      fail($sformatf("ERROR_COUNT %0d, expected %0d", c[0], error_count));
    if (frame_count >= 0 && c[4] != frame_count)
      fail($sformatf("FRAME_COUNT %0d, expected %0d", c[4], frame_count));
    if (!known) begin
      if (counts_required)
        fail("a frame of this run has no counts file");
      else
        $display("[tb] event counters not checked: the outcome's counts file is missing");
    end
    else begin
      if (c[1] != want[0])
        fail($sformatf("SATURATION_COUNT %0d, expected %0d", c[1], want[0]));
      if (c[2] != want[1])
        fail($sformatf("CONFLICT_COUNT %0d, expected %0d", c[2], want[1]));
      if (c[3] != want[2])
        fail($sformatf("INVALID_COUNT %0d, expected %0d", c[3], want[2]));
      if (c[5] != want[3])
        fail($sformatf("FALLBACK_COUNT %0d, expected %0d", c[5], want[3]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    clk_cycles(6);
    checks_on = 1;
    pclk_cycles(6);
    apb.checks_on = 1;
    clk_cycles(20);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    $display("[tb] %0t resets released", $time);
    wait_ready();
  endtask

  task automatic clear_core_reset();
    status_expect(0, 1, 0, 1, 0, "after reset");
    reg_write(A_STATUS, 32'h0000_0002);
    status_expect(0, 0, 0, 1, 0, "CORE_RESET cleared");
  endtask

  // start-up, table, configuration
  task automatic prepare(int slot, bit both_layouts);
    start_up();
    clear_core_reset();
    if (both_layouts)
      load_table(slot, 0, 255, 0);
    else
      load_table(slot, 128 * cfg_layout(slot), 128 * cfg_layout(slot) + 127, 0);
    stage_set(slot);
    commit();
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_register_checks();
    logic [31:0] data;
    bit          slverr;

    $display("[tb] register reset values");
    reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(A_ID | 12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");
    reg_expect(A_COMMIT, 32'hFFFF_FFFF, 0, "COMMIT");
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 0, "EGO_X reset");
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, 0, "EGO_Y reset");
    reg_expect(A_YAW, 32'hFFFF_FFFF, 0, "YAW reset");
    reg_expect(A_LAYOUT, 32'hFFFF_FFFF, 0, "LAYOUT reset");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 32'h0080_2040, "GAINS reset");
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, 32'h0000_0080, "DET_MIN reset");
    reg_expect(A_TABLE_ADDR, 32'hFFFF_FFFF, 0, "TABLE_ADDR reset");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT reset");
    reg_expect(A_SATURATION_COUNT, 32'hFFFF_FFFF, 0, "SATURATION_COUNT reset");
    reg_expect(A_CONFLICT_COUNT, 32'hFFFF_FFFF, 0, "CONFLICT_COUNT reset");
    reg_expect(A_INVALID_COUNT, 32'hFFFF_FFFF, 0, "INVALID_COUNT reset");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT reset");
    reg_expect(A_FALLBACK_COUNT, 32'hFFFF_FFFF, 0, "FALLBACK_COUNT reset");

    $display("[tb] register widths");
    reg_write(A_EGO_X, 32'hFFFF_FFFF);
    reg_write(A_EGO_Y, 32'hFFFF_FFFF);
    reg_write(A_YAW, 32'hFFFF_FFFF);
    reg_write(A_LAYOUT, 32'hFFFF_FFFF);
    reg_write(A_GAINS, 32'hFFFF_FFFF);
    reg_write(A_DET_MIN, 32'hFFFF_FFFF);
    reg_write(A_TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 32'h0000_FFFF, "EGO_X width");
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, 32'h0000_FFFF, "EGO_Y width");
    reg_expect(A_YAW, 32'hFFFF_FFFF, 32'h0000_FFFF, "YAW width");
    reg_expect(A_LAYOUT, 32'hFFFF_FFFF, 32'h0000_0001, "LAYOUT width");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 32'h00FF_FFFF, "GAINS width");
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, 32'h0000_01FF, "DET_MIN width");
    reg_expect(A_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0000_00FF, "TABLE_ADDR width");
    reg_write(A_EGO_X, 32'h0000_A5C3);
    reg_write(A_GAINS, 32'h0012_3456);
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 32'h0000_A5C3, "EGO_X pattern");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 32'h0012_3456, "GAINS pattern");
    reg_write(A_TABLE_ADDR, 0);

    $display("[tb] read-only registers and unlisted offsets");
    reg_write(A_ID, 32'h1234_5678);
    reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(A_ERROR_COUNT, 32'hFFFF_FFFF);
    reg_write(A_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_write(A_INVALID_COUNT, 32'hFFFF_FFFF);
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after a write");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT after a write");
    reg_expect(A_INVALID_COUNT, 32'hFFFF_FFFF, 0, "INVALID_COUNT after a write");
    foreach (UNLISTED[i]) begin
      logic [11:0] address;
      address = UNLISTED[i];
      reg_xfer(i[0], address, 32'hFFFF_FFFF, data, slverr);
      if (!slverr)
        fail($sformatf("access to unlisted offset %h not refused", address));
      else if (apb.access_cycles > 2)
        fail($sformatf("refusal of unlisted offset %h took %0d access cycles", address, apb.access_cycles));
    end

    // Every listed offset with one of paddr[11:2] flipped. A write to such an
    // alias must leave every register as it was.
    $display("[tb] aliases of the listed offsets, one address bit flipped");
    reg_write(A_EGO_X, 0);
    reg_write(A_EGO_Y, 0);
    reg_write(A_YAW, 0);
    reg_write(A_LAYOUT, 0);
    reg_write(A_GAINS, 0);
    reg_write(A_DET_MIN, 0);
    reg_write(A_TABLE_ADDR, 0);
    reg_write(A_TABLE_DATA, 32'h5A5A_0F0F);
    alias_accesses(0);
    alias_accesses(1);
    status_expect(0, 1, 0, 1, 0, "after writes to aliases");
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 0, "EGO_X after writes to aliases");
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, 0, "EGO_Y after writes to aliases");
    reg_expect(A_YAW, 32'hFFFF_FFFF, 0, "YAW after writes to aliases");
    reg_expect(A_LAYOUT, 32'hFFFF_FFFF, 0, "LAYOUT after writes to aliases");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 0, "GAINS after writes to aliases");
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, 0, "DET_MIN after writes to aliases");
    reg_expect(A_TABLE_ADDR, 32'hFFFF_FFFF, 0, "TABLE_ADDR after writes to aliases");
    reg_expect(A_TABLE_DATA, 32'hFFFF_FFFF, 32'h5A5A_0F0F, "table entry 0 after writes to aliases");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after writes to aliases");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT after writes to aliases");
  endtask

  task automatic alias_accesses(bit write);
    logic [31:0] data;
    bit          slverr;
    int          aliases;
    aliases = 0;
    foreach (LISTED[i]) begin
      for (int b = 2; b < 12; b++) begin
        logic [11:0] address;
        address = LISTED[i] ^ (12'h001 << b);
        if (is_listed(address))
          continue;
        aliases++;
        reg_xfer(write, address, 32'hFFFF_FFFF, data, slverr);
        if (!slverr)
          fail($sformatf("%s of %h, an alias of %h, was not refused", write ? "write" : "read", address,
                         LISTED[i]));
        else if (apb.access_cycles > 2)
          fail($sformatf("refusal of alias %h took %0d access cycles", address, apb.access_cycles));
        if (!write && data !== 0)
          fail($sformatf("refused read of alias %h returned %h", address, data));
      end
    end
    $display("[tb] %0d aliases %s", aliases, pick(write, "written", "read"));
  endtask

  function automatic bit is_listed(logic [11:0] address);
    foreach (LISTED[i])
      if (address[11:2] == LISTED[i][11:2])
        return 1;
    return 0;
  endfunction

  // writes of 1 to every alias of COMMIT, which must not commit the staged set
  task automatic commit_aliases();
    logic [31:0] data;
    bit          slverr;
    for (int b = 2; b < 12; b++) begin
      logic [11:0] address;
      address = A_COMMIT ^ (12'h001 << b);
      if (is_listed(address))
        continue;
      reg_xfer(1, address, 32'h0000_0001, data, slverr);
      if (!slverr)
        fail($sformatf("write to %h, an alias of COMMIT, was not refused", address));
    end
  endtask

  task automatic run_workload();
    frame_t f;

    load_frame(0, "workload", "0", 1);
    start_up();
    run_register_checks();

    $display("[tb] STATUS write-one-to-clear");
    status_expect(0, 1, 0, 1, 0, "after reset");
    reg_write(A_STATUS, 32'hFFFF_F8FC);
    status_expect(0, 1, 0, 1, 0, "STATUS after writing zeros to the W1C bits");
    reg_write(A_STATUS, 32'h0000_0002);
    status_expect(0, 0, 0, 1, 0, "CORE_RESET cleared");

    load_table(0, 128 * cfg_layout(0), 128 * cfg_layout(0) + 127, 0);
    table_expect(128 * cfg_layout(0) + 0, table_mem[0][128 * cfg_layout(0) + 0], "table entry read back");
    table_expect(128 * cfg_layout(0) + 77, table_mem[0][128 * cfg_layout(0) + 77], "table entry read back");
    stage_set(0);
    commit();
    staged_expect(0, "staged set read back");

    // A staged set that is not committed must not reach the frame.
    reg_write(A_EGO_X, {16'h0, ~cfg_mem[0][0][15:0]});
    reg_write(A_YAW, {16'h0, cfg_mem[0][2][15:0] ^ 16'h0155});
    reg_write(A_LAYOUT, {31'h0, ~cfg_mem[0][3][0]});
    reg_write(A_GAINS, {8'h0, ~cfg_mem[0][6][7:0], ~cfg_mem[0][5][7:0], ~cfg_mem[0][4][7:0]});
    reg_write(A_DET_MIN, {23'h0, ~cfg_mem[0][7][8:0]});
    reg_write(A_COMMIT, 32'h0);
    reg_write(A_COMMIT, 32'hFFFF_FFFE);
    commit_aliases();

    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 0);
    frame_queue.push_back(f);
    wait_bin(1, 2000);
    status_expect(0, 0, 1, 1, 0, "during the frame");
    wait_bin(1, BINS - 1);
    $display("[tb] %0t last grid bin sent, idle from here", $time);
    wait_idle(300);
    status_expect(0, 0, 0, 1, 0, "after the frame");
    counters_expect(0, 1, 0, -1, -1);
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, {16'h0, ~cfg_mem[0][0][15:0]}, "staged EGO_X kept");

    // the aliases read again, now that the counters are not 0
    alias_accesses(0);
    if (fig_frame_start >= 0 && fig_frame_end >= 0) begin
      $display("FIGURE frame_start_ns %0d", longint'((real'(fig_frame_start) - 0.5) * period_ns));
      $display("FIGURE frame_end_ns %0d", longint'((real'(fig_frame_end) - 0.5) * period_ns));
    end
  endtask

  task automatic run_pair();
    frame_t f;
    int     lead;
    longint duration;
    int     span;
    int     outcome;
    int     commit_switch;

    load_frame(0, "pair", "0", 1);
    load_frame(1, "pair", "1", 1);
    load_frame(2, "pair", "1a", 0);
    if (!has_cfg[2]) begin
      for (int i = 0; i < 9; i++)
        cfg_mem[2][i] = cfg_mem[0][i];
      has_cfg[2] = 1;
    end
    if (cfg_sensor(0) == cfg_sensor(1) || cfg_layout(0) == cfg_layout(1))
      fail("the pair case must have different sensors and layouts");

    prepare(0, 1);

    // frame 0, then frame 1 back to back
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 0);
    frame_queue.push_back(f);
    f = new_frame(1, cfg_sensor(1), 0);
    frame_queue.push_back(f);
    wait_bin(1, 500);
    $display("[tb] %0t committing frame 1's set during frame 0", $time);
    stage_set(1);
    commit();
    duration = apb.done_edge - apb.setup_edge;
    $display("[tb] a commit takes %0d pclk cycles from setup to completion", duration);
    status_expect(0, 0, 1, 1, 0, "during frame 0");
    staged_expect(1, "frame 1's set staged");

    // Frame 2 repeats frame 1's inputs, back to back, with a commit of
    // another set placed so that it lands around the frame's start.
    stage_set(2);
    f = new_frame(1, cfg_sensor(1), 0);
    f.alt = 2;
    frame_queue.push_back(f);
    lead = int'((real'(duration) * pclk_half_ns + 2.0 * pclk_half_ns) / period_ns);
    wait_bin(2, BINS - lead - 1);
    $display("[tb] %0t commit racing the start of the third frame, %0d cycles ahead", $time, lead);
    commit();
    wait_idle(300);

    $display("[tb] race: %0d bins compared, %0d of them differ between the two outcomes", race_bins, race_distinct);
    if (race_bins != BINS)
      fail($sformatf("race frame gave %0d bins", race_bins));
    if (race_distinct == 0)
      fail("the two outcomes of the race are identical, so the race is not observed");
    if (race_primary_ok && race_alt_ok)
      $display("[tb] race frame matches both outcomes");
    else if (race_primary_ok)
      $display("[tb] race frame took the set committed before the commit (frame1)");
    else if (race_alt_ok)
      $display("[tb] race frame took the racing commit (frame1a)");
    else
      fail("race frame mixes the two sets");
    status_expect(0, 0, 0, 1, 0, "after the frames");
    if (race_alt_ok && !race_primary_ok)
      counters_expect(0, 3, 0, 1, 2, 0);
    else
      counters_expect(0, 3, 0, 1, 1);

    // Sweep the start of frame across a commit one clk cycle at a time. Each
    // frame is cut by a GAP error once rows 0 to 7, where the two sets give
    // different results, are out.
    span = int'(duration) * 10 + 10;
    $display("[tb] start of frame swept over %0d clk cycles of a commit", span + 1);
    outcome = 0;
    commit_switch = -1;
    for (int offset = 0; offset <= span; offset++) begin
      longint reference;
      int     taken;
      clk_cycles(1200);
      stage_set(1);
      commit();
      stage_set(2);
      race_primary_ok = 1;
      race_alt_ok = 1;
      race_bins = 0;
      race_distinct = 0;

      // the commit's setup edge is the fourth pclk edge after the reference
      @(posedge pclk);
      reference = cyc + 40;
      fork
        begin
          repeat (3) @(posedge pclk);
          #1;
          commit();
        end
        begin
          sync_cmd();
          f = new_frame(1, cfg_sensor(1), 0);
          f.alt = 2;
          f.length = 2100;
          f.error_at_end = 1;
          f.start_edge = reference + offset;
          frame_queue.push_back(f);
        end
      join
      wait_idle(0);
      if (sof_edge_of[serial % 1024] != reference + offset)
        fail("start of frame not placed on the intended edge");
      clk_cycles(40);
      status_expect(1, 0, 0, -1, 1, "GAP at the end of a swept frame");
      error_clear();

      if (race_distinct == 0)
        fail($sformatf("offset %0d: the two outcomes do not differ in the bins sent", offset));
      taken = race_primary_ok && !race_alt_ok ? 1 : race_alt_ok && !race_primary_ok ? 2 : 0;
      if (taken == 0 && race_distinct != 0)
        fail($sformatf("offset %0d: frame mixes the two sets", offset));
      if (taken != outcome) begin
        $display("[tb] start of frame %0d clk cycles after the commit's setup edge takes %s", offset,
                 pick(taken == 1, "the set committed before (frame1)", "the racing commit (frame1a)"));
        if (taken < outcome)
          fail($sformatf("offset %0d: outcome went back to the earlier set", offset));
        if (taken == 2 && commit_switch < 0)
          commit_switch = offset;
        outcome = taken;
      end
      if (offset == 0 && taken != 1)
        fail("a start of frame sampled before the commit's setup edge took the commit");
      if (offset == span && taken != 2)
        fail("a start of frame after the commit completed did not take it");
    end
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, span + 1, "ERROR_COUNT after the sweep");
    commit_in_start_cycle(commit_switch);
  endtask

  // Place the commit in the cycle of the start of frame. A STATUS read set up
  // at the same pclk edge as the commit shows FRAME_ACTIVE at 1 exactly when
  // the start of frame is sampled no later than the cycle in which the read
  // reaches the clk domain, so the last offset with FRAME_ACTIVE at 1 is the
  // commit's own cycle. A start of frame there must take the earlier set.
  task automatic commit_in_start_cycle(int commit_switch);
    frame_t      f;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          active_last;
    bit          active_before;

    if (commit_switch < 0) begin
      fail("the commit sweep never took the racing commit");
      return;
    end
    $display("[tb] FRAME_ACTIVE read swept over offsets %0d to %0d", commit_switch - 4, commit_switch + 3);
    active_last = -1;
    active_before = 1;
    for (int offset = commit_switch - 4; offset <= commit_switch + 3; offset++) begin
      longint reference;
      bit     active;
      clk_cycles(1200);

      // the read's setup edge is the fourth pclk edge after the reference
      @(posedge pclk);
      reference = cyc + 40;
      fork
        begin
          repeat (3) @(posedge pclk);
          #1;
          apb_transfer(0, A_STATUS, 0, data, slverr, aborted);
        end
        begin
          sync_cmd();
          f = new_frame(1, cfg_sensor(1), 0);
          f.checked = 0;
          f.length = 300;
          f.error_at_end = 1;
          f.start_edge = reference + offset;
          frame_queue.push_back(f);
        end
      join
      wait_idle(0);
      if (sof_edge_of[serial % 1024] != reference + offset)
        fail("start of frame not placed on the intended edge");
      if (slverr || aborted)
        fail($sformatf("offset %0d: STATUS read refused or abandoned", offset));
      active = data[S_FRAME_ACTIVE];
      if (active && !active_before)
        fail($sformatf("offset %0d: FRAME_ACTIVE back at 1 for a later start of frame", offset));
      if (active)
        active_last = offset;
      active_before = active;
      clk_cycles(40);
      status_expect(1, 0, 0, -1, 1, "GAP at the end of a frame of the FRAME_ACTIVE sweep");
      error_clear();
    end

    if (active_last == commit_switch + 3 || active_last < commit_switch - 4)
      fail("the read's cycle is not inside the swept offsets");
    else if (commit_switch != active_last + 1)
      fail($sformatf("%s %0d, but the first offset that takes the commit is %0d, not %0d",
                     "the read reaches the clk domain with the start of frame at offset", active_last,
                     commit_switch, active_last + 1));
    else
      $display("[tb] start of frame in the commit's own cycle (offset %0d) takes the earlier set", active_last);
  endtask

  // cycles from a release of rst_n to the next assertion, inside the clear
  localparam int CLEAR_CUTS [2] = '{40, 100};

  task automatic run_reset_clk();
    frame_t      f;
    logic [31:0] data;
    bit          ego_y_refused;
    longint      fall_edge;
    longint      rise_edge;

    load_frame(0, "random", "0", 1);
    prepare(0, 0);

    // rst_n alone, with the frame's output running
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 0);
    frame_queue.push_back(f);
    wait_bin(1, 1500);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    fall_edge = cyc + 1;
    $display("[tb] %0t rst_n asserted in mid-frame, first edge after it %0d", $time, fall_edge);
    abandon_outputs(fall_edge + 1, fall_edge + 3);

    // transfers to the clk domain are refused while it is in reset, and
    // the pclk domain goes on
    pclk_cycles(6);
    reg_refused(1, A_EGO_X, 32'h0000_1357, "during rst_n");
    reg_refused(1, A_STATUS, 32'h0000_0002, "during rst_n");
    reg_refused(0, A_EGO_X, 0, "during rst_n");
    reg_refused(0, A_TABLE_DATA, 0, "during rst_n");
    reg_refused(0, 12'h02C, 0, "during rst_n");
    reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during rst_n");

    // the DMA and the DSP stop before the release
    sync_cmd();
    frame_queue.delete();
    cur_active = 0;
    meas_mirror = 0;
    clear_meas_ring();
    clk_cycles(40);
    meas_mirror = 1;

    // Release with a start of frame sampled at the first edge after rst_n
    // rises, and an APB write whose setup is sampled at the first pclk edge
    // after it.
    @(posedge pclk);
    #1;
    @(posedge clk);
    #(period_ns * 0.25);
    f = new_frame(0, cfg_sensor(0), 0);
    f.checked = 0;
    frame_queue.push_back(f);
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    rise_edge = cyc + 1;
    $display("[tb] %0t rst_n released, first edge after it %0d, %0d edges after it fell", $time, rise_edge,
             rise_edge - fall_edge);
    reg_xfer(1, A_EGO_Y, 32'h0000_2468, data, ego_y_refused);
    if (sof_edge_of[serial % 1024] != rise_edge)
      fail($sformatf("ignored frame started at edge %0d, not %0d", sof_edge_of[serial % 1024], rise_edge));
    $display("[tb] write in the first pclk cycle after rst_n: %s", pick(ego_y_refused, "refused", "served"));

    wait_ready();
    status_expect(0, 1, -1, 1, 0, "after rst_n");
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 0, "EGO_X after a refused write");
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, ego_y_refused ? 0 : 32'h0000_2468, "EGO_Y after the first write");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 32'h0080_2040, "GAINS after rst_n");
    reg_expect(A_SATURATION_COUNT, 32'hFFFF_FFFF, 0, "SATURATION_COUNT after rst_n");
    reg_expect(A_INVALID_COUNT, 32'hFFFF_FFFF, 0, "INVALID_COUNT after rst_n");
    reg_write(A_STATUS, 32'h0000_0002);

    // the ignored frame leaves no output and no error
    wait_idle(1200);
    status_expect(0, 0, 0, 1, 0, "after the ignored frame");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after the ignored frame");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT after the ignored frame");

    // a full frame from the banks that the aborted frame left, with the
    // table loaded before the reset
    stage_set(0);
    commit();
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 1100);
    frame_queue.push_back(f);
    wait_idle(300);
    counters_expect(0, 1, 0, -1, -1);

    // The 160th edge after the release is the first that can take a start
    // of frame. A frame accepted there is shown by the GAP error that ends
    // it before any output is due.
    for (int edge_number = 159; edge_number <= 160; edge_number++) begin
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      #(16.0 * period_ns - 0.2 * period_ns);
      sync_cmd();
      rise_edge = cyc + 1;
      f = new_frame(0, cfg_sensor(0), 0);
      f.checked = 0;
      f.length = 300;
      f.error_at_end = edge_number == 160;
      f.start_edge = rise_edge + edge_number - 1;
      frame_queue.push_back(f);
      @(negedge clk);
      #(period_ns * 0.1);
      rst_n = 1;
      wait_idle(1200);
      if (sof_edge_of[serial % 1024] != rise_edge + edge_number - 1)
        fail("start of frame not placed on the intended edge");
      if (edge_number == 159) begin
        status_expect(0, 1, 0, 1, 0, "after a start of frame at the 159th edge");
        reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after a start of frame at the 159th edge");
      end
      else begin
        status_expect(1, 1, 0, 1, 1, "after a start of frame at the 160th edge");
        reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 1, "ERROR_COUNT after a start of frame at the 160th edge");
      end
    end

    // rst_n in mid-frame, then twice more, each time inside the clear that
    // the previous release started. The next frame must find every word of
    // the banks cleared.
    $display("[tb] %0t rst_n in mid-frame, then twice inside the clear", $time);
    stage_set(0);
    commit();
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 0);
    frame_queue.push_back(f);
    wait_bin(serial + 1, 30000);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    fall_edge = cyc + 1;
    abandon_outputs(fall_edge + 1, fall_edge + 3);
    sync_cmd();
    frame_queue.delete();
    cur_active = 0;
    meas_mirror = 0;
    clear_meas_ring();
    clk_cycles(20);
    meas_mirror = 1;
    foreach (CLEAR_CUTS[n]) begin
      @(negedge clk);
      #(period_ns * 0.1);
      rst_n = 1;
      clk_cycles(CLEAR_CUTS[n]);
      #(period_ns * 0.3);
      rst_n = 0;
      $display("[tb] %0t rst_n again %0d cycles after its release", $time, CLEAR_CUTS[n]);
      clk_cycles(16);
    end
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    clk_cycles(40);
    wait_ready();
    reg_write(A_STATUS, 32'h0000_0003);
    stage_set(0);
    commit();
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 1100);
    frame_queue.push_back(f);
    wait_idle(300);
    counters_expect(0, 1, 0, -1, -1);
  endtask

  task automatic presetn_pulse();
    // falls and rises just before a falling pclk edge, 4 cycles apart
    @(posedge pclk);
    #(pclk_half_ns - 0.05);
    presetn = 0;
    #(8.0 * pclk_half_ns);
    presetn = 1;
  endtask

  task automatic run_reset_apb();
    frame_t      f;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          slverr;
    bit          aborted;
    longint      rise_edge;
    int          mid;

    load_frame(0, "workload", "0", 1);
    prepare(0, 0);
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 0);
    frame_queue.push_back(f);

    // presetn alone with the bus idle, then a transfer at once
    wait_bin(1, 3000);
    $display("[tb] %0t presetn alone in mid-frame", $time);
    presetn_pulse();
    rise_edge = apb.edge_count;
    reg_read(A_STATUS, data);
    $display("[tb] read after presetn: setup at pclk edge %0d, done at %0d, presetn rose before edge %0d",
             apb.setup_edge, apb.done_edge, rise_edge + 1);
    if (apb.setup_edge != rise_edge + 1)
      fail("the transfer after presetn did not start in the first pclk cycle");
    if (apb.done_edge < rise_edge + 5)
      fail($sformatf("transfer served at pclk edge %0d, before 4 edges had passed", apb.done_edge - rise_edge));
    if (data[S_FRAME_ACTIVE] != 1 || data[S_CORE_RESET] != 0 || data[S_READY] != 1 || data[S_PROTOCOL_ERROR] != 0)
      fail($sformatf("STATUS %h after presetn in mid-frame", data));
    staged_expect(0, "staged set after presetn");

    // a write in flight at presetn is carried out whole or not at all
    wait_bin(1, 20000);
    reg_read(A_EGO_X, data);
    mid = int'(apb.done_edge - apb.setup_edge) / 2;
    if (mid < 1)
      mid = 1;
    old_value = {16'h0, cfg_mem[0][0][15:0]};
    new_value = {16'h0, ~cfg_mem[0][0][15:0]};
    $display("[tb] %0t presetn during a write of %h over %h", $time, new_value, old_value);
    fork
      apb_transfer(1, A_EGO_X, new_value, data, slverr, aborted);
      begin
        @(negedge pclk);
        @(posedge pclk);
        repeat (mid - 1) @(posedge pclk);
        presetn_pulse();
      end
    join
    if (!aborted)
      fail("the write was not in flight when presetn fell");
    reg_read(A_EGO_X, data);
    if (data === new_value)
      $display("[tb] the write was carried out");
    else if (data === old_value)
      $display("[tb] the write was dropped");
    else
      fail($sformatf("EGO_X %h after presetn during a write: neither %h nor %h", data, old_value, new_value));
    reg_write(A_EGO_X, old_value);

    // a read in flight at presetn leaves nothing behind for the next read
    wait_bin(1, 40000);
    $display("[tb] %0t presetn during a read", $time);
    fork
      apb_transfer(0, A_EGO_Y, 0, data, slverr, aborted);
      begin
        @(negedge pclk);
        @(posedge pclk);
        repeat (mid - 1) @(posedge pclk);
        presetn_pulse();
      end
    join
    if (!aborted)
      fail("the read was not in flight when presetn fell");
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, {23'h0, cfg_mem[0][7][8:0]}, "first read after presetn during a read");
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, {16'h0, cfg_mem[0][1][15:0]}, "second read after presetn during a read");

    wait_idle(300);
    status_expect(0, 0, 0, 1, 0, "after the frame");
    counters_expect(0, 1, 0, -1, -1);
  endtask

  task automatic run_reset_both();
    frame_t f;
    longint fall_edge;

    load_frame(0, "random", "0", 1);

    // random start: no reset yet, random inputs on every port
    rst_n = 1;
    presetn = 1;
    random_streams = 1;
    apb.random_mode = 1;
    clk_cycles(300);

    // both resets at their minimum lengths, inputs still random
    @(posedge pclk);
    #(pclk_half_ns - 0.05);
    rst_n = 0;
    presetn = 0;
    fall_edge = cyc + 1;
    $display("[tb] %0t both resets asserted", $time);
    fork
      begin
        #(16.0 * period_ns);
        rst_n = 1;
        random_streams = 0;
        $display("[tb] %0t rst_n released after 16 clk cycles", $time);
      end
      begin
        #(6.0 * pclk_half_ns);
        apb.random_mode = 0;
        apb.psel = 0;
        apb.penable = 0;
        #(2.0 * pclk_half_ns);
        presetn = 1;
        $display("[tb] %0t presetn released after 4 pclk cycles", $time);
      end
      begin
        while (cyc + 1 < fall_edge + 4)
          @(negedge clk);
        checks_on = 1;
      end
      begin
        pclk_cycles(3);
        apb.checks_on = 1;
      end
    join

    wait_ready();
    status_expect(0, 1, 0, 1, 0, "after both resets");
    run_reset_value_spot_checks();
    reg_write(A_STATUS, 32'h0000_0002);
    load_table(0, 128 * cfg_layout(0), 128 * cfg_layout(0) + 127, 0);
    stage_set(0);
    commit();
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 1100);
    frame_queue.push_back(f);
    wait_idle(300);
    counters_expect(0, 1, 0, -1, -1);
  endtask

  task automatic run_reset_value_spot_checks();
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 0, "EGO_X after reset");
    reg_expect(A_LAYOUT, 32'hFFFF_FFFF, 0, "LAYOUT after reset");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 32'h0080_2040, "GAINS after reset");
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, 32'h0000_0080, "DET_MIN after reset");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after reset");
    reg_expect(A_SATURATION_COUNT, 32'hFFFF_FFFF, 0, "SATURATION_COUNT after reset");
    reg_expect(A_CONFLICT_COUNT, 32'hFFFF_FFFF, 0, "CONFLICT_COUNT after reset");
    reg_expect(A_INVALID_COUNT, 32'hFFFF_FFFF, 0, "INVALID_COUNT after reset");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT after reset");
  endtask

  // wait for the error to be recorded, then check STATUS and one more error
  task automatic error_expect(int cause, logic [31:0] base, string what);
    clk_cycles(40);
    ready_during_clear(last_abort_edge, what);
    status_expect(1, 0, 0, -1, cause, what);
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, base + 1, what);
  endtask

  // A STATUS read that completes within 128 cycles of a protocol error or
  // of the release of rst_n falls inside the window clear, so READY is 0.
  int ready_probes = 0;

  task automatic ready_during_clear(longint start_edge, string what);
    logic [31:0] s;
    bit          slverr;
    bit          aborted;
    apb_transfer(0, A_STATUS, 0, s, slverr, aborted);
    if (!slverr && !aborted && cyc <= start_edge + 128) begin
      ready_probes++;
      if (s[S_READY])
        fail($sformatf("%s: STATUS %h, READY at 1 %0d cycles into the clear", what, s, cyc - start_edge));
    end
  endtask

  task automatic error_clear();
    reg_write(A_STATUS, 32'h0000_0001);
    status_expect(0, 0, 0, -1, 0, "after clearing PROTOCOL_ERROR");
  endtask

  // a frame of the workload case that starts after the minimum gap
  function automatic frame_t error_frame();
    return new_frame(0, cfg_sensor(0), 1100);
  endfunction

  function automatic frame_t stray_bin(int gap);
    frame_t f;
    f = new_frame(0, cfg_sensor(0), gap);
    f.checked = 0;
    f.no_sof = 1;
    f.length = 1;
    f.error_at_start = 1;
    return f;
  endfunction

  task automatic run_protocol();
    frame_t      f;
    logic [31:0] base;

    load_frame(0, "workload", "0", 1);
    prepare(0, 0);

    // A bin without start of frame while the block waits after reset is
    // ignored: the sources may still be inside a frame
    $display("[tb] a bin without start of frame after reset, ignored");
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    f = stray_bin(1100);
    f.error_at_start = 0;
    frame_queue.push_back(f);
    wait_idle(0);
    clk_cycles(40);
    status_expect(0, -1, 0, 1, 0, "stray bin after reset");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, base, "stray bin after reset");

    // 1 GAP: the grid stream stops inside a frame, with outputs running;
    // later bins without start of frame are ignored while the block waits
    $display("[tb] cause 1, GAP");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    f = error_frame();
    f.length = 1300;
    f.error_at_end = 1;
    frame_queue.push_back(f);
    f = stray_bin(300);
    f.error_at_start = 0;
    f.length = 5;
    frame_queue.push_back(f);
    wait_idle(0);
    error_expect(1, base, "GAP");
    error_clear();

    // 2 START: a start of frame inside a frame
    $display("[tb] cause 2, START");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    f = error_frame();
    f.sof_inject_at = 1400;
    frame_queue.push_back(f);
    wait_idle(0);
    error_expect(2, base, "START");
    error_clear();

    // 5 MEAS_VALID: a measurement bin missing
    $display("[tb] cause 5, MEAS_VALID");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    f = error_frame();
    f.length = 1400;
    f.meas_drop_at = 200;
    frame_queue.push_back(f);
    wait_idle(0);
    error_expect(5, base, "MEAS_VALID");
    error_clear();

    // 6 MEAS_START: a measurement start of frame on a later bin
    $display("[tb] cause 6, MEAS_START");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    f = error_frame();
    f.length = 1500;
    f.meas_sof_at = 300;
    frame_queue.push_back(f);
    wait_idle(0);
    error_expect(6, base, "MEAS_START");
    error_clear();

    // A clean frame after the aborted ones, a second one after exactly
    // 1,024 idle cycles, then 3 STRAY in the drain of the second. It is
    // checked up to the abort.
    $display("[tb] two clean frames, then cause 3, STRAY, in the drain");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    frame_queue.push_back(error_frame());
    frame_queue.push_back(new_frame(0, cfg_sensor(0), 1024));
    frame_queue.push_back(stray_bin(700));
    wait_bin(serial + 1, 2000);
    status_expect(0, 0, 1, 1, 0, "during the clean frame");
    wait_idle(0);
    error_expect(3, base, "STRAY in a drain");
    error_clear();

    // another clean frame, then 4 EARLY: a start of frame 1,023 idle cycles
    // after it
    $display("[tb] clean frame, then cause 4, EARLY");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    frame_queue.push_back(error_frame());
    f = new_frame(0, cfg_sensor(0), 1023);
    f.checked = 0;
    f.length = 16;
    f.error_at_start = 1;
    frame_queue.push_back(f);
    wait_idle(0);
    error_expect(4, base, "EARLY");

    // recovery, and the first cause kept until PROTOCOL_ERROR is cleared
    $display("[tb] recovery frame");
    wait_ready();
    reg_read(A_ERROR_COUNT, base);
    sync_cmd();
    f = error_frame();
    f.length = 1500;
    f.error_at_end = 1;
    frame_queue.push_back(f);
    wait_idle(0);
    error_expect(4, base, "GAP while the EARLY error is still set");
    error_clear();
    wait_ready();
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 1, "FRAME_COUNT after one whole and many aborted frames");
    if (bins_checked < 3 * BINS - 1200)
      fail($sformatf("only %0d bins checked", bins_checked));
  endtask

  task automatic run_table();
    frame_t      f;
    int          l0;
    int          l1;
    int          probe;
    logic [31:0] data;
    bit          slverr;
    longint      duration;
    int          span;
    bit          outcome;

    load_frame(0, "pair", "0", 1);
    load_frame(1, "pair", "1", 1);
    l0 = cfg_layout(0);
    l1 = cfg_layout(1);
    if (l0 == l1)
      fail("the pair case must use both layouts");
    probe = 128 * l1 + 5;

    // frame 0's half correct, frame 1's half inverted
    start_up();
    clear_core_reset();
    load_table(0, 128 * l0, 128 * l0 + 127, 0);
    load_table(0, 128 * l1, 128 * l1 + 127, 1);
    stage_set(0);
    commit();
    reg_write(A_TABLE_ADDR, probe);

    // accesses during frame 0 are refused without effect
    sync_cmd();
    f = new_frame(0, cfg_sensor(0), 0);
    frame_queue.push_back(f);
    wait_bin(1, 300);
    reg_refused(1, A_TABLE_DATA, 32'h1234_5678, "table write during a frame");
    reg_refused(0, A_TABLE_DATA, 0, "table read during a frame");
    status_expect(0, 0, 1, 1, 0, "during frame 0");
    wait_bin(1, 60000);
    reg_refused(1, A_TABLE_DATA, table_mem[0][probe], "table write late in a frame");

    // between frames, starting in the drain of frame 0
    wait_bin(1, BINS - 1);
    clk_cycles(10);
    $display("[tb] %0t table accesses in the drain of frame 0", $time);
    reg_expect(A_TABLE_DATA, 32'hFFFF_FFFF, ~table_mem[0][probe], "entry after refused writes");
    load_table(1, 128 * l1, 128 * l1 + 127, 0);
    wait_idle(100);
    table_expect(probe, table_mem[1][probe], "entry after the load");
    table_expect(128 * l1 + 127, table_mem[1][128 * l1 + 127], "entry after the load");
    stage_set(1);
    commit();

    // a table read racing the start of frame 1
    reg_write(A_TABLE_ADDR, 128 * l1);
    reg_read(A_TABLE_DATA, data);
    $display("[tb] %0t table read racing the start of frame 1 (a read takes %0d pclk cycles)", $time,
             apb.done_edge - apb.setup_edge);
    fork
      reg_xfer(0, A_TABLE_DATA, 0, data, slverr);
      begin
        #((real'(apb.done_edge - apb.setup_edge) + 1.0) * pclk_half_ns);
        sync_cmd();
        f = new_frame(1, cfg_sensor(1), 0);
        frame_queue.push_back(f);
      end
    join
    $display("[tb] racing read %s", pick(slverr, "refused", "served"));
    if (!slverr && data !== table_mem[1][128 * l1])
      fail($sformatf("racing table read returned %h, expected %h", data, table_mem[1][128 * l1]));
    wait_idle(300);
    counters_expect(0, 2, 0, 1, -1);

    // Sweep the start of frame across table accesses one clk cycle at a
    // time, reads and writes of the value already held in turn. Each frame is
    // cut by a GAP error after 2,100 bins, and its first rows must be exact.
    duration = apb.done_edge - apb.setup_edge;
    span = int'(duration) * 10 + 10;
    $display("[tb] start of frame swept over %0d clk cycles of a table access", span + 1);
    outcome = 0;
    for (int offset = 0; offset <= span; offset++) begin
      longint reference;
      int     entry;
      bit     aborted;
      entry = 128 * l1 + offset % 128;
      clk_cycles(1200);
      reg_write(A_TABLE_ADDR, entry);

      // the access's setup edge is the fourth pclk edge after the reference
      @(posedge pclk);
      reference = cyc + 40;
      fork
        begin
          repeat (3) @(posedge pclk);
          #1;
          apb_transfer(offset % 2 == 1, A_TABLE_DATA, table_mem[1][entry], data, slverr, aborted);
        end
        begin
          sync_cmd();
          f = new_frame(1, cfg_sensor(1), 0);
          f.length = 2100;
          f.error_at_end = 1;
          f.start_edge = reference + offset;
          frame_queue.push_back(f);
        end
      join
      wait_idle(0);
      if (sof_edge_of[serial % 1024] != reference + offset)
        fail("start of frame not placed on the intended edge");
      if (offset % 2 == 0 && !slverr && data !== table_mem[1][entry])
        fail($sformatf("offset %0d: table read returned %h, expected %h", offset, data, table_mem[1][entry]));
      if (!slverr != outcome) begin
        $display("[tb] start of frame %0d clk cycles after the access's setup edge: access %s", offset,
                 pick(slverr, "refused", "served"));
        if (slverr)
          fail($sformatf("offset %0d: access refused although a start of frame earlier served it", offset));
        outcome = !slverr;
      end
      if (offset == 0 && !slverr)
        fail("an access that reached the clk domain after a start of frame was served");
      if (offset == span && slverr)
        fail("an access that completed before a start of frame was refused");
      clk_cycles(40);
      status_expect(1, 0, 0, -1, 1, "GAP at the end of a swept frame");
      error_clear();
    end
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, span + 1, "ERROR_COUNT after the sweep");
    table_expect(128 * l1 + 1, table_mem[1][128 * l1 + 1], "entry after the sweep");
  endtask

  // every frame of a case in turn, each with its own committed set, and
  // the counters after each frame when counts_each_frame is set. A case of
  // more than SLOTS frames runs in groups of SLOTS, each after its own reset,
  // so the counters restart with every group.
  task automatic run_case(string name, bit counts_each_frame = 0);
    frame_t f;
    int     first;
    int     frames;
    first = 0;
    do begin
      frames = 0;
      while (frames < SLOTS && file_exists($sformatf("tests/cases/%s/frame%0d.cfg", name, first + frames))) begin
        load_frame(frames, name, $sformatf("%0d", first + frames), 1);
        frames++;
      end
      if (first > 0)
        $display("[tb] case %s: frames %0d to %0d in slots 0 to %0d after a reset", name, first,
                 first + frames - 1, frames - 1);
      prepare(0, frames > 1);
      for (int n = 0; n < frames; n++) begin
        if (n > 0) begin
          stage_set(n);
          commit();
        end
        sync_cmd();
        f = new_frame(n, cfg_sensor(n), 1100);
        frame_queue.push_back(f);
        wait_idle(300);
        $display("[tb] %0t frame %0d of case %s done", $time, first + n, name);
        if (counts_each_frame && n < frames - 1)
          counters_expect(0, n + 1, 0, n > 0 ? 1 : -1, n > 1 ? 2 : -1, 1, n > 2 ? 3 : -1);
      end
      status_expect(0, 0, 0, 1, 0, "after the frames");
      counters_expect(0, frames, 0, frames > 1 ? 1 : -1, frames > 2 ? 2 : -1, 1, frames > 3 ? 3 : -1);
      first += frames;
    end while (frames == SLOTS && file_exists($sformatf("tests/cases/%s/frame%0d.cfg", name, first)));
  endtask

  task automatic run_impulse();
    int impulses;
    impulse_mode = 1;
    run_case("impulse");
    impulses = 0;
    for (int i = 0; i < BINS; i++)
      if (meas_mem[0][i] != 0)
        impulses++;
    $display("[tb] %0d of %0d impulses seen at the east edge", impulses_seen, impulses);
    if (impulses == 0 || impulses_seen != impulses)
      fail("not every impulse was seen");
  endtask

  // ---------------------------------------------------------------------------
  // Counters past 0xFFFF

  localparam logic [8:0] ONE_ROW_DOWN = 9'd16;

  // A bin that moves exactly one row down with no column motion: vr of one
  // row per frame, no tangential velocity, and the reset set's zero ego
  // motion and yaw. Its whole mass lands on (i + 1, j), outside the self row.
  function automatic logic [39:0] moving_bin(logic signed [5:0] u);
    return {u, 8'd0, ONE_ROW_DOWN[7:0], 9'd0, 9'd256};
  endfunction

  // fields of an invalid pair, mo + mf above 256
  function automatic logic [17:0] invalid_pair();
    logic [8:0] mo;
    logic [8:0] mf;
    mo = 9'($urandom_range(0, 511));
    mf = 9'($urandom_range(257 - (mo > 256 ? 256 : int'(mo)), 511));
    return {mf, mo};
  endfunction

  // Build one frame in a slot. Grid rows from invalid_from on are invalid,
  // measurement rows up to meas_valid_to are wholly free (0, 256) and the
  // rest invalid. A bin that lands whole on a wholly free measurement is a
  // total conflict and leaves as the measurement with the predicted
  // velocities; every other bin leaves empty.
  task automatic build_moving_frame(int slot, int invalid_from, int meas_valid_to, output int conflicts,
                                    output int invalids);
    conflicts = 0;
    invalids = 0;
    for (int i = 0; i < BINS; i++) begin
      int               row;
      logic signed [5:0] u;
      row = i / 128;
      u = 6'($urandom());
      if (row < invalid_from) begin
        grid_mem[slot][i] = moving_bin(u);
      end
      else begin
        grid_mem[slot][i] = {22'($urandom()), invalid_pair()};
        invalids++;
      end
      if (row <= meas_valid_to) begin
        meas_mem[slot][i] = {14'($urandom()), 9'd256, 9'd0};
      end
      else begin
        meas_mem[slot][i] = {14'($urandom()), invalid_pair()};
        invalids++;
      end
    end

    // expected outputs, from the source bin one row up
    for (int i = 0; i < BINS; i++) begin
      int row;
      row = i / 128;
      expect_mem[slot][i] = '0;
      if (row <= meas_valid_to)
        expect_mem[slot][i] = {22'd0, 9'd256, 9'd0};
      if (row >= 1 && row - 1 < invalid_from && row <= meas_valid_to) begin
        expect_mem[slot][i] = {grid_mem[slot][i - 128][39:34], 8'd0, ONE_ROW_DOWN[7:0], 9'd256, 9'd0};
        conflicts++;
      end
    end
  endtask

  task automatic run_counters();
    frame_t      f;
    int          conflicts [2];
    int          invalids [2];
    logic [31:0] data;

    build_moving_frame(0, ROWS, ROWS - 1, conflicts[0], invalids[0]);
    build_moving_frame(1, 4, 4, conflicts[1], invalids[1]);
    $display("[tb] frame 1: %0d conflicts, %0d invalid; frame 2: %0d conflicts, %0d invalid", conflicts[0],
             invalids[0], conflicts[1], invalids[1]);
    if (conflicts[0] >= 65535 || conflicts[0] + conflicts[1] <= 65535 || invalids[1] <= 65535)
      fail("the frames do not take the counters across 0xFFFF");

    start_up();
    clear_core_reset();

    // first frame: CONFLICT_COUNT just short of the limit
    sync_cmd();
    f = new_frame(0, 5, 0);
    frame_queue.push_back(f);
    wait_idle(300);
    reg_expect(A_CONFLICT_COUNT, 32'hFFFF_FFFF, conflicts[0], "CONFLICT_COUNT after one frame");
    reg_expect(A_INVALID_COUNT, 32'hFFFF_FFFF, invalids[0], "INVALID_COUNT after one frame");

    // second frame: both counters past 0xFFFF, steps of 2 included
    sync_cmd();
    f = new_frame(1, 2, 1100);
    frame_queue.push_back(f);
    wait_bin(2, BINS / 2);
    reg_read(A_INVALID_COUNT, data);
    $display("[tb] %0t INVALID_COUNT %0d halfway through the second frame", $time, data);
    wait_idle(300);
    reg_expect(A_CONFLICT_COUNT, 32'hFFFF_FFFF, 32'h0000_FFFF, "CONFLICT_COUNT stopped at 0xFFFF");
    reg_expect(A_INVALID_COUNT, 32'hFFFF_FFFF, 32'h0000_FFFF, "INVALID_COUNT stopped at 0xFFFF");
    reg_expect(A_SATURATION_COUNT, 32'hFFFF_FFFF, 0, "SATURATION_COUNT");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 2, "FRAME_COUNT");
    status_expect(0, 0, 0, 1, 0, "after the frames");
  endtask

  // ---------------------------------------------------------------------------
  // Resets during a crossing

  logic [31:0] cdc_value;
  int          cdc_served;
  int          cdc_refused;
  int          cdc_carried;
  int          cdc_dropped;

  // table entry 0 through TABLE_ADDR 0, the reset value
  task automatic cdc_read_entry(output logic [31:0] value);
    reg_read(A_TABLE_DATA, value);
  endtask

  task automatic cdc_rst_n_step(bit write, int offset);
    logic [31:0] data;
    logic [31:0] got;
    logic [31:0] new_value;
    bit          slverr;
    bit          aborted;
    longint      rise_edge;

    // The setup edge is the fourth pclk edge after the reference edge, and
    // rst_n falls offset clk cycles after it, or before it when negative.
    new_value = ~cdc_value;
    @(posedge pclk);
    fork
      begin
        repeat (3) @(posedge pclk);
        #1;
        apb_transfer(write, A_TABLE_DATA, new_value, data, slverr, aborted);
      end
      begin
        #(4.0 * 2.0 * pclk_half_ns + real'(offset) * period_ns + 0.05 * period_ns);
        rst_n = 0;
        #(16.0 * period_ns);
        rst_n = 1;
        rise_edge = cyc + 1;
      end
    join
    if (aborted)
      fail($sformatf("transfer abandoned with rst_n at offset %0d", offset));
    ready_during_clear(rise_edge, $sformatf("rst_n at clk offset %0d", offset));
    clk_cycles(400);
    cdc_read_entry(got);
    if (slverr)
      cdc_refused++;
    else
      cdc_served++;
    if (write) begin
      if (!slverr && got !== new_value)
        fail($sformatf("rst_n at clk offset %0d: write completed but entry is %h, not %h", offset, got, new_value));
      if (slverr && got !== cdc_value)
        fail($sformatf("rst_n at clk offset %0d: write refused but entry is %h, not %h", offset, got, cdc_value));
    end
    else begin
      if (!slverr && data !== cdc_value)
        fail($sformatf("rst_n at clk offset %0d: read returned %h, not %h", offset, data, cdc_value));
      if (got !== cdc_value)
        fail($sformatf("rst_n at clk offset %0d: entry changed by a read to %h", offset, got));
    end
    cdc_value = got;
  endtask

  task automatic cdc_presetn_step(bit write, int offset, bit both);
    logic [31:0] data;
    logic [31:0] got;
    logic [31:0] new_value;
    bit          slverr;
    bit          aborted;
    longint      rise_edge;

    new_value = ~cdc_value;
    @(posedge pclk);
    #1;
    fork
      apb_transfer(write, A_TABLE_DATA, new_value, data, slverr, aborted);
      begin
        @(negedge pclk);
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(pclk_half_ns - 0.05);
        presetn = 0;
        if (both)
          rst_n = 0;
        fork
          begin
            #(16.0 * period_ns);
            rst_n = 1;
          end
          join_none
        #(8.0 * pclk_half_ns);
        presetn = 1;
      end
    join
    rise_edge = apb.edge_count;

    // the first transfer after presetn reads another register
    if (both) begin
      reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "first read after both resets");
      clk_cycles(400);
      reg_write(A_EGO_X, 32'h0000_6B2D);
    end
    else begin
      reg_expect(A_EGO_X, 32'hFFFF_FFFF, 32'h0000_6B2D, "first read after presetn in a crossing");
      if (apb.setup_edge != rise_edge + 1)
        fail("the transfer after presetn did not start in the first pclk cycle");
      if (apb.done_edge < rise_edge + 5)
        fail("transfer served before 4 pclk edges had passed");
    end
    cdc_read_entry(got);
    if (aborted)
      cdc_dropped++;
    else
      cdc_carried++;
    if (write) begin
      if (got !== cdc_value && got !== new_value)
        fail($sformatf("presetn at pclk offset %0d: entry %h is neither %h nor %h", offset, got, cdc_value,
                       new_value));
    end
    else begin
      if (!aborted && !slverr && data !== cdc_value)
        fail($sformatf("presetn at pclk offset %0d: read returned %h, not %h", offset, data, cdc_value));
      if (got !== cdc_value)
        fail($sformatf("presetn at pclk offset %0d: entry changed by a read to %h", offset, got));
    end
    cdc_value = got;
  endtask

  task automatic run_cdc();
    longint duration;
    int     span;

    start_up();
    clear_core_reset();
    cdc_value = 32'h3CA5_5AC3;
    reg_write(A_TABLE_ADDR, 0);
    reg_write(A_TABLE_DATA, cdc_value);
    cdc_read_entry(cdc_value);
    if (cdc_value !== 32'h3CA5_5AC3)
      fail("table entry 0 did not take its first value");
    duration = apb.done_edge - apb.setup_edge;
    span = int'((real'(duration) + 2.0) * 2.0 * pclk_half_ns / period_ns);
    $display("[tb] a table transfer takes %0d pclk cycles", duration);
    $display("[tb] rst_n swept from 40 clk cycles before the setup edge to %0d after it", span);

    for (int dir = 1; dir >= 0; dir--) begin
      cdc_served = 0;
      cdc_refused = 0;
      for (int offset = -40; offset <= span; offset++)
        cdc_rst_n_step(dir[0], offset);
      $display("[tb] %0t rst_n across a %s: %0d served, %0d refused", $time, pick(dir[0], "write", "read"),
               cdc_served, cdc_refused);
    end

    reg_write(A_EGO_X, 32'h0000_6B2D);
    for (int dir = 1; dir >= 0; dir--) begin
      cdc_carried = 0;
      cdc_dropped = 0;
      for (int offset = 0; offset <= duration + 2; offset++)
        cdc_presetn_step(dir[0], offset, 0);
      $display("[tb] %0t presetn across a %s: %0d completed, %0d abandoned", $time, pick(dir[0], "write", "read"),
               cdc_carried, cdc_dropped);
    end

    for (int offset = 0; offset <= duration + 2; offset++)
      cdc_presetn_step(1, offset, 1);
    $display("[tb] %0t both resets across a write done", $time);

    $display("[tb] %0d STATUS reads landed inside a clear", ready_probes);
    if (ready_probes == 0)
      fail("no STATUS read landed inside the clear after rst_n");
    wait_ready();
    status_expect(0, 1, 0, 1, 0, "after the sweeps");
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after the sweeps");
    run_bridge();
  endtask

  // ---------------------------------------------------------------------------
  // APB bridge: back-to-back, dropped and held transfers

  localparam int KIND_ID = 0;
  localparam int KIND_REFUSAL = 1;
  localparam int KIND_CROSSING = 2;
  localparam int AFTER_IDLE = -1;
  localparam int AFTER_DROP = -2;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0008;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          kind;
    int          drop;
  } step_t;

  step_t steps [$];

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ID: return "ID";
      KIND_REFUSAL: return "refusal";
      KIND_CROSSING: return "crossing";
      AFTER_DROP: return "dropped crossing";
      default: return "idle";
    endcase
  endfunction

  function automatic int address_kind(logic [11:0] address);
    if (address[11:2] == 0)
      return KIND_ID;
    if (!is_listed(address))
      return KIND_REFUSAL;
    return KIND_CROSSING;
  endfunction

  // Cycles from the setup edge to the pready edge, by the transfer before
  // (AFTER_IDLE with an idle cycle between them). 0 where the interface
  // gives no count.
  function automatic int transfer_cycles(int previous, int kind);
    if (previous == AFTER_IDLE)
      return kind == KIND_CROSSING ? 5 : 2;
    if (previous == KIND_CROSSING && kind == KIND_CROSSING)
      return 6;
    if (previous == KIND_ID || previous == KIND_REFUSAL || previous == KIND_CROSSING)
      return (kind == KIND_CROSSING ? 5 : 2) + int'(HOLDS_ENDED_ACCESS);
    return 0;
  endfunction

  // A read step carries the data it must return. A refused step is one
  // that the clk domain's reset refuses.
  function automatic void add_step(bit write, logic [11:0] address, logic [31:0] data, int drop = 0,
                                   bit refused = 0);
    step_t s;
    s.write = write;
    s.address = address;
    s.data = data;
    s.drop = drop;
    s.kind = refused ? KIND_REFUSAL : address_kind(address);
    steps.push_back(s);
  endfunction

  // Run the steps back to back, then check the response and cycles of each
  // one that completed.
  task automatic run_steps(string what, output int completed);
    foreach (steps[i]) begin
      apb.plan_write.push_back(steps[i].write);
      apb.plan_address.push_back(steps[i].address);
      apb.plan_wdata.push_back(steps[i].data);
      apb.plan_drop.push_back(steps[i].drop);
    end
    request_plan = 1;
    request_pending = 1;
    wait (!request_pending);
    request_plan = 0;

    completed = apb.plan_done.size();
    for (int i = 0; i < completed; i++) begin
      step_t s;
      int    previous;
      int    cycles;
      int    expected;
      string name;
      s = steps[i];
      previous = i == 0 ? AFTER_IDLE : steps[i - 1].drop > 0 ? AFTER_DROP : steps[i - 1].kind;
      cycles = int'(apb.plan_done[i] - apb.plan_setup[i]) + 1;
      expected = s.drop > 0 ? 0 : transfer_cycles(previous, s.kind);
      name = $sformatf("%s: %s %s of %h after %s", what, kind_name(s.kind), pick(s.write, "write", "read"),
                       s.address, kind_name(previous));
      $display("[tb] %s, %0d cycles (%s)", name, cycles,
               pick(expected > 0, $sformatf("expected %0d", expected), "no count stated"));
      if (i > 0 && apb.plan_setup[i] != apb.plan_done[i - 1] + 1)
        fail($sformatf("%s: setup edge %0d is not the one after pready at %0d", name, apb.plan_setup[i],
                       apb.plan_done[i - 1]));
      if (expected > 0 && cycles != expected)
        fail($sformatf("%s took %0d cycles, expected %0d (setup edge %0d, pready edge %0d)", name, cycles,
                       expected, apb.plan_setup[i], apb.plan_done[i]));
      if (s.drop > 0 && apb.plan_psel_at_ready[i])
        fail($sformatf("%s: pready came before apb_psel was dropped", name));
      if (s.drop == 0 && !apb.plan_psel_at_ready[i])
        fail($sformatf("%s: pready came with apb_psel at 0", name));
      if (apb.plan_slverr[i] != (s.kind == KIND_REFUSAL))
        fail($sformatf("%s: apb_pslverr %0d", name, apb.plan_slverr[i]));
      if (!s.write && apb.plan_rdata[i] !== (s.kind == KIND_REFUSAL ? 32'h0 : s.data))
        fail($sformatf("%s returned %h, expected %h", name, apb.plan_rdata[i],
                       s.kind == KIND_REFUSAL ? 32'h0 : s.data));
    end
    steps.delete();
  endtask

  task automatic bridge_after_idle();
    int completed;
    $display("[tb] single transfers after an idle cycle");
    add_step(0, A_ID, ID_VALUE);
    run_steps("after idle", completed);
    add_step(1, 12'h02C, 32'hFFFF_FFFF);
    run_steps("after idle", completed);
    add_step(0, A_STATUS, STATUS_IDLE);
    run_steps("after idle", completed);
    add_step(1, A_EGO_X, 32'h0000_7E81);
    run_steps("after idle", completed);
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 32'h0000_7E81, "EGO_X after a write after idle");
  endtask

  task automatic bridge_back_to_back();
    int completed;
    $display("[tb] back-to-back transfers, no idle cycle");
    add_step(0, A_STATUS, STATUS_IDLE);
    add_step(0, A_STATUS, STATUS_IDLE);
    add_step(0, A_ID, ID_VALUE);
    add_step(1, A_ID, 32'h1234_5678);
    add_step(0, A_ID, ID_VALUE);
    add_step(1, A_EGO_X, 32'h0000_1357);
    add_step(0, 12'h00C, 0);
    add_step(1, 12'h028, 32'hFFFF_FFFF);
    add_step(0, 12'h100, 0);
    add_step(0, A_EGO_X, 32'h0000_1357);
    add_step(1, A_EGO_Y, 32'h0000_2468);
    add_step(1, A_YAW, 32'h0000_9ABC);
    add_step(0, A_EGO_Y, 32'h0000_2468);
    add_step(0, A_YAW, 32'h0000_9ABC);
    add_step(0, A_ID, ID_VALUE);
    add_step(0, 12'hFFC, 0);
    add_step(0, A_ID, ID_VALUE);
    add_step(1, A_LAYOUT, 32'h0000_0001);
    add_step(1, 12'h058, 32'h0000_0001);
    add_step(0, A_LAYOUT, 32'h0000_0001);
    run_steps("back to back", completed);
    if (completed != 20)
      fail($sformatf("back-to-back plan ended after %0d of 20 transfers", completed));

    // read back the effects
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 32'h0000_1357, "EGO_X after back-to-back writes");
    reg_expect(A_EGO_Y, 32'hFFFF_FFFF, 32'h0000_2468, "EGO_Y after back-to-back writes");
    reg_expect(A_YAW, 32'hFFFF_FFFF, 32'h0000_9ABC, "YAW after back-to-back writes");
    reg_expect(A_LAYOUT, 32'hFFFF_FFFF, 32'h0000_0001, "LAYOUT after back-to-back writes");
    reg_expect(A_GAINS, 32'hFFFF_FFFF, 32'h0080_2040, "GAINS after back-to-back writes to unlisted offsets");
    status_expect(0, 0, 0, 1, 0, "after back-to-back transfers");
  endtask

  task automatic bridge_dropped();
    int completed;
    $display("[tb] master drops apb_psel after one access cycle");
    reg_write(A_GAINS, 32'h0031_4159);
    add_step(1, A_EGO_X, 32'h0000_0F1E, 1);
    run_steps("psel dropped", completed);
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 32'h0000_0F1E, "EGO_X after a write with psel dropped");
    add_step(0, A_GAINS, 32'h0031_4159, 1);
    run_steps("psel dropped", completed);

    // start the next transfer right after the dropped one's pready
    add_step(1, A_DET_MIN, 32'h0000_0123, 1);
    add_step(0, A_DET_MIN, 32'h0000_0123);
    add_step(0, A_GAINS, 32'h0031_4159, 1);
    add_step(0, A_EGO_X, 32'h0000_0F1E);
    run_steps("psel dropped, next at once", completed);
    if (completed != 4)
      fail($sformatf("dropped-psel plan ended after %0d of 4 transfers", completed));
    reg_expect(A_DET_MIN, 32'hFFFF_FFFF, 32'h0000_0123, "DET_MIN after a write with psel dropped");
  endtask

  // Hold the ended access phase of a transfer for hold cycles, and raise a
  // GAP error just after its pready edge. With reset_offset above 0, presetn
  // also falls after pready edge + reset_offset, while the master holds.
  task automatic hold_with_error(bit write, logic [11:0] address, logic [31:0] wdata, int hold, int reset_offset,
                                 output logic [31:0] rdata, output longint ready_edge, output longint rise_edge);
    frame_t f;
    bit     slverr;
    bit     aborted;

    clk_cycles(1200);
    rise_edge = -1;
    apb.hold_cycles = hold;
    fork
      apb_transfer(write, address, wdata, rdata, slverr, aborted);
      begin
        @(apb.ready_taken);
        ready_edge = apb.done_edge;
        sync_cmd();
        f = error_frame();
        f.checked = 0;
        f.length = 2;
        f.error_at_end = 1;
        f.start_edge = cyc + 4;
        frame_queue.push_back(f);
        if (reset_offset > 0) begin
          while (apb.edge_count < ready_edge + reset_offset) begin
            @(posedge pclk);
            #1;
          end
          #(pclk_half_ns - 1.05);
          presetn = 0;
          #(8.0 * pclk_half_ns);
          presetn = 1;
          rise_edge = apb.edge_count;
        end
      end
    join
    apb.hold_cycles = 0;
    if (aborted || slverr)
      fail($sformatf("held transfer to %h abandoned or refused", address));
    if (int'(ready_edge - apb.setup_edge) + 1 != 5)
      fail($sformatf("held transfer to %h took %0d cycles, expected 5", address, ready_edge - apb.setup_edge + 1));
  endtask

  function automatic string edge_list(longint edges [$], longint reference);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, $sformatf(" +%0d", edges[i] - reference)};
    return edges.size() == 0 ? " none" : text;
  endfunction

  // check the first transfer after a hold
  task automatic after_hold_expect(logic [11:0] address, logic [31:0] value, string what);
    reg_expect(address, 32'hFFFF_FFFF, value, what);
    if (apb.done_edge - apb.setup_edge + 1 != 5)
      fail($sformatf("%s: the next transfer took %0d cycles, expected 5", what,
                     apb.done_edge - apb.setup_edge + 1));
  endtask

  task automatic bridge_held();
    logic [31:0] base;
    logic [31:0] rdata;
    longint      ready_edge;
    longint      rise_edge;

    // hold a STATUS write-one-to-clear
    $display("[tb] held write: STATUS write-one-to-clear held 12 cycles, GAP raised after its pready");
    reg_read(A_ERROR_COUNT, base);
    hold_with_error(1, A_STATUS, 32'h0000_0001, 12, 0, rdata, ready_edge, rise_edge);
    $display("[tb] held write: pready edges after the first pready, while held:%s; after release:%s",
             edge_list(apb.held_ready, ready_edge), edge_list(apb.late_ready, ready_edge));
    if (HOLDS_ENDED_ACCESS) begin
      if (apb.held_ready.size() != 0 || apb.late_ready.size() != 0)
        fail("held write: pready came again while the ended access phase was held");
      after_hold_expect(A_STATUS, 32'h0000_0109, "held write not repeated, so the new PROTOCOL_ERROR stays");
    end
    else begin
      if (apb.held_ready.size() == 0)
        fail("held write: not repeated while held");
      foreach (apb.held_slverr[i])
        if (apb.held_slverr[i])
          fail($sformatf("held write: repeat %0d refused", i));
      after_hold_expect(A_STATUS, STATUS_IDLE, "held write repeated, so the new PROTOCOL_ERROR is cleared");
    end
    reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, base + 1, "held write: the GAP error was counted");
    reg_write(A_STATUS, 32'h0000_0001);

    // hold an ERROR_COUNT read
    $display("[tb] held read: ERROR_COUNT held 12 cycles, GAP raised after its pready");
    reg_read(A_ERROR_COUNT, base);
    hold_with_error(0, A_ERROR_COUNT, 0, 12, 0, rdata, ready_edge, rise_edge);
    $display("[tb] held read: pready edges after the first pready, while held:%s; after release:%s",
             edge_list(apb.held_ready, ready_edge), edge_list(apb.late_ready, ready_edge));
    if (rdata !== base)
      fail($sformatf("held read: first read returned %h, expected %h", rdata, base));
    if (HOLDS_ENDED_ACCESS) begin
      if (apb.held_ready.size() != 0 || apb.late_ready.size() != 0)
        fail("held read: pready came again while the ended access phase was held");
    end
    else begin
      if (apb.held_ready.size() == 0)
        fail("held read: not repeated while held");
      foreach (apb.held_rdata[i])
        if (apb.held_rdata[i] !== base + 1 || apb.held_slverr[i])
          fail($sformatf("held read: repeat %0d returned %h with apb_pslverr %0d, expected %h", i,
                         apb.held_rdata[i], apb.held_slverr[i], base + 1));
      foreach (apb.late_rdata[i])
        if (apb.late_rdata[i] !== base + 1)
          fail($sformatf("held read: repeat after release returned %h, expected %h", apb.late_rdata[i],
                         base + 1));
    end
    after_hold_expect(A_ERROR_COUNT, base + 1, "held read: ERROR_COUNT after release");
    reg_write(A_STATUS, 32'h0000_0001);
    status_expect(0, 0, 0, 1, 0, "after the held transfers");
  endtask

  // Pulse presetn while the master holds a STATUS write-one-to-clear. The
  // held access phase is taken again after the reset in both revisions.
  task automatic bridge_held_presetn();
    logic [31:0] base;
    logic [31:0] rdata;
    longint      ready_edge;
    longint      rise_edge;
    int          after_reset;

    for (int offset = 1; offset <= 6; offset++) begin
      reg_read(A_ERROR_COUNT, base);
      hold_with_error(1, A_STATUS, 32'h0000_0001, 24, offset, rdata, ready_edge, rise_edge);
      $display("[tb] held write, presetn falls after pready edge +%0d and rises before +%0d: pready at%s",
               offset, rise_edge + 1 - ready_edge, edge_list(apb.held_ready, ready_edge));
      after_reset = 0;
      foreach (apb.held_ready[i]) begin
        if (apb.held_ready[i] > rise_edge) begin
          after_reset++;
          if (apb.held_ready[i] < rise_edge + 5)
            fail($sformatf("presetn at +%0d: held transfer served at edge %0d after the rise, %s", offset,
                           apb.held_ready[i] - rise_edge, "before 4 had passed"));
        end
      end
      if (after_reset == 0)
        fail($sformatf("presetn at +%0d: the held access phase was not taken again after the reset", offset));
      if (HOLDS_ENDED_ACCESS && (apb.held_ready.size() != 1 || apb.late_ready.size() != 0))
        fail($sformatf("presetn at +%0d: %0d pready while held and %0d after release, %s", offset,
                       apb.held_ready.size(), apb.late_ready.size(), "expected exactly 1 after the reset"));
      after_hold_expect(A_STATUS, STATUS_IDLE, $sformatf("presetn at +%0d while held: %s", offset,
                                                         "the write taken again clears the new PROTOCOL_ERROR"));
      reg_expect(A_ERROR_COUNT, 32'hFFFF_FFFF, base + 1, "held write over presetn: the GAP error was counted");
    end
  endtask

  // Pulse presetn across a crossing write and the read set up right after
  // its pready, then start an access in the first cycle after the pulse.
  logic [31:0] pair_x;
  logic [31:0] pair_y;

  task automatic reset_during_pair(bit dropped, int offset, int first_done, int last_done);
    logic [31:0] data;
    logic [31:0] next_x;
    logic [31:0] value;
    bit          slverr;
    bit          aborted;
    longint      reference;
    longint      rise_edge;
    longint      served_edge;
    int          completed;
    string       where;

    next_x = {16'h0, ~pair_x[15:0]};
    value = {16'h0, 16'(offset * 997 + 311)};
    add_step(1, A_EGO_X, next_x, dropped ? 1 : 0);
    add_step(0, A_EGO_Y, pair_y);
    @(posedge pclk);
    #1;
    reference = apb.edge_count;
    fork
      if (offset >= 0)
        run_steps($sformatf("presetn at +%0d", offset), completed);
      else
        run_steps(pick(dropped, "pair, psel dropped", "pair, compliant"), completed);
      begin
        if (offset >= 0) begin
          @(negedge pclk);
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          #(pclk_half_ns - 0.05);
          presetn = 0;
          #(8.0 * pclk_half_ns);
          presetn = 1;
        end
      end
    join
    rise_edge = apb.edge_count;
    if (offset < 0) begin
      pair_x = next_x;
      return;
    end

    // access in the first cycle after presetn
    if (offset % 2 == 0) begin
      apb_transfer(1, A_YAW, value, data, slverr, aborted);
    end
    else begin
      value = 32'h0031_4159;
      apb_transfer(0, A_GAINS, 0, data, slverr, aborted);
    end
    if (aborted || slverr)
      fail($sformatf("presetn at +%0d: the access after presetn was refused or abandoned", offset));
    if (apb.setup_edge != rise_edge + 1)
      fail($sformatf("presetn at +%0d: the access after presetn did not start in the first cycle", offset));
    if (apb.done_edge < rise_edge + 5)
      fail($sformatf("presetn at +%0d: access served at edge %0d after the rise, before 4 had passed", offset,
                     apb.done_edge - rise_edge));
    served_edge = apb.done_edge;
    if (offset % 2 == 0)
      reg_expect(A_YAW, 32'hFFFF_FFFF, value, $sformatf("presetn at +%0d: YAW written after presetn", offset));
    else if (data !== value)
      fail($sformatf("presetn at +%0d: GAINS read after presetn returned %h, expected %h", offset, data, value));

    // check the interrupted write
    reg_read(A_EGO_X, data);
    if (completed >= 1 && data !== next_x)
      fail($sformatf("presetn at +%0d: EGO_X %h after a completed write of %h", offset, data, next_x));
    else if (data !== next_x && data !== pair_x)
      fail($sformatf("presetn at +%0d: EGO_X %h is neither %h nor %h", offset, data, pair_x, next_x));
    if (offset < first_done - 1)
      where = "first request in flight";
    else if (offset == first_done - 1)
      where = "pready cycle of the first";
    else if (offset == first_done)
      where = "cycle after the first pready";
    else if (offset < last_done - 1)
      where = "second request in flight";
    else if (offset == last_done - 1)
      where = "pready cycle of the second";
    else
      where = "bus idle";
    $display("[tb] presetn at +%0d (%s): %0d of 2 completed, EGO_X %s, access after presetn served at +%0d",
             offset, where, completed, pick(data === next_x, "written", "kept"), served_edge - rise_edge);
    pair_x = data;
  endtask

  task automatic bridge_reset_sweep(bit dropped);
    int first_done;
    int last_done;
    $display("[tb] presetn swept over a crossing write and the read set up after its pready, %s",
             pick(dropped, "psel dropped on the write", "compliant"));
    pair_y = 32'h0000_4C4C;
    reg_write(A_EGO_Y, pair_y);
    reg_write(A_GAINS, 32'h0031_4159);
    reg_read(A_EGO_X, pair_x);

    // time the undisturbed pair
    reset_during_pair(dropped, -1, 0, 0);
    if (apb.plan_done.size() != 2) begin
      fail("the undisturbed pair did not complete");
      return;
    end
    first_done = int'(apb.plan_done[0] - apb.plan_setup[0]);
    last_done = int'(apb.plan_done[1] - apb.plan_setup[0]);
    for (int offset = 0; offset <= last_done + 2; offset++)
      reset_during_pair(dropped, offset, first_done, last_done);
  endtask

  // Transfers that start while the clk domain is in reset are refused,
  // back to back too. ID is left out of the checks, since its logic is in
  // the pclk domain; its response is only printed.
  task automatic bridge_refused_in_reset();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          completed;
    $display("[tb] back-to-back transfers while rst_n is asserted");
    @(negedge clk);
    rst_n = 0;
    pclk_cycles(10);
    add_step(0, A_STATUS, 0, 0, 1);
    add_step(1, A_TABLE_DATA, ~cdc_value, 0, 1);
    add_step(0, A_EGO_Y, 0, 0, 1);
    add_step(1, A_EGO_X, 32'h0000_1111, 0, 1);
    add_step(0, 12'h00C, 0);
    add_step(0, A_STATUS, 0, 0, 1);
    run_steps("rst_n asserted", completed);
    if (completed != 6)
      fail($sformatf("plan in reset ended after %0d of 6 transfers", completed));
    apb_transfer(0, A_ID, 0, data, slverr, aborted);
    $display("[tb] ID read while rst_n is asserted: %h, apb_pslverr %0d, %0d cycles", data, slverr,
             apb.done_edge - apb.setup_edge + 1);
    @(negedge clk);
    rst_n = 1;
    clk_cycles(200);
    wait_ready();
    reg_expect(A_TABLE_DATA, 32'hFFFF_FFFF, cdc_value, "table entry 0 after a write refused in reset");
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, 0, "EGO_X after a write refused in reset");
    status_expect(0, 1, 0, 1, 0, "after rst_n");
  endtask

  task automatic run_bridge();
    $display("[tb] APB bridge cases, %s", pick(HOLDS_ENDED_ACCESS, "bridge that holds an ended access phase",
                                               "released bridge"));
    reg_write(A_STATUS, 32'h0000_0003);
    status_expect(0, 0, 0, 1, 0, "before the bridge cases");
    bridge_after_idle();
    bridge_back_to_back();
    bridge_dropped();
    bridge_held();
    bridge_held_presetn();
    bridge_reset_sweep(0);
    bridge_reset_sweep(1);
    bridge_refused_in_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Transfers against an rst_n pulse

  localparam logic [31:0] PULSE_ENTRY = 32'h0000_0015;
  localparam logic [31:0] PULSE_ENTRY_ZERO_VALUE = 32'h3C3C_0000;
  localparam logic [31:0] PULSE_ENTRY_VALUE = 32'h5A5A_0015;
  localparam logic [31:0] PULSE_EGO_X = 32'h0000_1234;

  localparam int PULSE_STATUS_WRITE = 0;
  localparam int PULSE_TABLE_WRITE = 1;
  localparam int PULSE_TABLE_READ = 2;

  localparam int RULE_EITHER = 0;
  localparam int RULE_SERVED = 1;
  localparam int RULE_REFUSED = 2;

  // columns of the outcome table
  localparam bit TAKEN_AT_ONCE = 0;
  localparam bit TAKEN_ONE_EDGE_LATER = 1;

  // rows of the outcome table, with a setup edge near an edge of rst_n apart
  localparam int ROW_THREE_BEFORE = 0;
  localparam int ROW_SECOND_BEFORE = 1;
  localparam int ROW_LAST_BEFORE = 2;
  localparam int ROW_ON_EDGE = 3;
  localparam int ROW_LOW = 4;
  localparam int ROW_FIRST_FOUR_AFTER = 5;
  localparam int ROW_FIFTH_AFTER = 6;
  localparam int PULSE_ROWS = 7;

  localparam int PULSE_LOW_CYCLES [2] = '{16, 100};

  int pulse_count = 0;
  int pulse_served [4][3];
  int pulse_refused [4][3];

  function automatic string pulse_kind_name(int kind);
    case (kind)
      PULSE_STATUS_WRITE: return "STATUS write";
      PULSE_TABLE_WRITE: return "TABLE_DATA write";
      default: return "TABLE_DATA read";
    endcase
  endfunction

  function automatic string row_name(int row);
    case (row)
      ROW_THREE_BEFORE: return "three or more before the fall";
      ROW_SECOND_BEFORE: return "second before the fall";
      ROW_LAST_BEFORE: return "last before the fall";
      ROW_ON_EDGE: return "on an edge of rst_n";
      ROW_LOW: return "while low";
      ROW_FIRST_FOUR_AFTER: return "first to fourth after the rise";
      default: return "fifth after the rise on";
    endcase
  endfunction

  // No frame, CORE_RESET cleared, EGO_X and table entries 0 and 0x15 known,
  // TABLE_ADDR at 0x15
  task automatic pulse_setup();
    reg_write(A_STATUS, 32'h0000_0002);
    reg_write(A_EGO_X, PULSE_EGO_X);
    reg_write(A_TABLE_ADDR, 0);
    reg_write(A_TABLE_DATA, PULSE_ENTRY_ZERO_VALUE);
    reg_write(A_TABLE_ADDR, PULSE_ENTRY);
    reg_write(A_TABLE_DATA, PULSE_ENTRY_VALUE);
  endtask

  // The outcome that the interface allows for a setup phase sampled at
  // setup_ns, with rst_n falling at fall_ns and rising at rise_ns, in the
  // column one_edge_later. A pclk edge within 10 ps of an edge of rst_n may
  // count on either side of it, so it takes the row that allows more.
  function automatic int pulse_rule(real setup_ns, real fall_ns, real rise_ns, bit one_edge_later,
                                    output string where, output int row);
    real pclk_ns;
    int  n;
    pclk_ns = 2.0 * pclk_half_ns;
    if (setup_ns < fall_ns - 0.01) begin
      if (setup_ns + 2.0 * pclk_ns < fall_ns - 0.01) begin
        row = ROW_THREE_BEFORE;
        where = "three or more pclk edges before the fall";
      end
      else if (setup_ns + pclk_ns < fall_ns - 0.01) begin
        row = ROW_SECOND_BEFORE;
        where = "second pclk edge before the fall";
      end
      else begin
        row = ROW_LAST_BEFORE;
        where = "last pclk edge before the fall";
      end
    end
    else if (setup_ns <= fall_ns + 0.01 || (setup_ns >= rise_ns - 0.01 && setup_ns <= rise_ns + 0.01)) begin
      row = ROW_ON_EDGE;
      where = row_name(row);
    end
    else if (setup_ns < rise_ns) begin
      row = ROW_LOW;
      where = "while rst_n is low";
    end
    else begin
      n = int'($ceil((setup_ns - rise_ns - 0.01) / pclk_ns));
      row = n <= 4 ? ROW_FIRST_FOUR_AFTER : ROW_FIFTH_AFTER;
      where = $sformatf("pclk edge %0d after the rise", n);
    end
    where = {where, pick(one_edge_later, ", taken one edge later", ", taken at once")};

    case (row)
      ROW_THREE_BEFORE, ROW_FIFTH_AFTER: return RULE_SERVED;
      ROW_SECOND_BEFORE: return one_edge_later ? RULE_EITHER : RULE_SERVED;
      ROW_LOW: return RULE_REFUSED;
      default: return RULE_EITHER;
    endcase
  endfunction

  // Check a measured transfer's outcome and the effects left after the
  // pulse, then restore the setup. A transfer served from a setup edge up
  // to 10 ps after the fall takes effect before the reset. A write served
  // after the rise finds TABLE_ADDR at its reset value unless address_kept,
  // and EGO_X must read want_ego_x.
  task automatic pulse_outcome_expect(string what, int kind, int rule, bit served, logic [31:0] data,
                                      logic [31:0] wdata, bit before_fall, bit after_rise, bit address_kept,
                                      logic [31:0] want_ego_x);
    logic [31:0] status;
    logic [31:0] ego_x;
    logic [31:0] entry_zero;
    logic [31:0] entry_value;
    logic [31:0] want_zero;
    logic [31:0] want_value;
    logic [31:0] want_read;

    // the transfer's own response
    want_read = after_rise && !address_kept ? PULSE_ENTRY_ZERO_VALUE : PULSE_ENTRY_VALUE;
    if (rule == RULE_SERVED && !served)
      fail($sformatf("%s: refused, the interface requires it served", what));
    if (rule == RULE_REFUSED && served)
      fail($sformatf("%s: served, the interface requires it refused", what));
    if (kind == PULSE_TABLE_READ && served && before_fall && data !== PULSE_ENTRY_VALUE)
      fail($sformatf("%s: read returned %h, expected entry 0x%0h (%h)", what, data, PULSE_ENTRY, PULSE_ENTRY_VALUE));
    if (kind == PULSE_TABLE_READ && served && after_rise && data !== want_read)
      fail($sformatf("%s: read returned %h, expected entry 0x%0h (%h)", what, data,
                     address_kept ? PULSE_ENTRY : 32'h0, want_read));
    if (kind == PULSE_TABLE_READ && !served && data !== 0)
      fail($sformatf("%s: refused read returned %h", what, data));

    // STATUS, EGO_X and both entries after the pulse
    reg_read(A_STATUS, status);
    reg_read(A_EGO_X, ego_x);
    reg_write(A_TABLE_ADDR, 0);
    reg_read(A_TABLE_DATA, entry_zero);
    reg_write(A_TABLE_ADDR, PULSE_ENTRY);
    reg_read(A_TABLE_DATA, entry_value);

    if (status[S_CORE_RESET] !== !(kind == PULSE_STATUS_WRITE && served && after_rise))
      fail($sformatf("%s: STATUS %h after the pulse, CORE_RESET %0d", what, status, status[S_CORE_RESET]));
    if (ego_x !== want_ego_x)
      fail($sformatf("%s: EGO_X %h after the pulse, expected %h", what, ego_x, want_ego_x));

    // One set up while rst_n is low must not be served, so it may change
    // neither entry.
    want_zero = PULSE_ENTRY_ZERO_VALUE;
    want_value = PULSE_ENTRY_VALUE;
    if (kind == PULSE_TABLE_WRITE && served && after_rise && !address_kept)
      want_zero = wdata;
    if (kind == PULSE_TABLE_WRITE && served && (before_fall || after_rise && address_kept))
      want_value = wdata;
    if (entry_zero !== want_zero && entry_zero === wdata && entry_value === wdata)
      fail($sformatf("%s: served twice, in entry 0x%0h before the reset and in entry 0 after it", what,
                     PULSE_ENTRY));
    else if (entry_zero !== want_zero && entry_zero === wdata)
      fail($sformatf("%s: written into entry 0, where TABLE_ADDR's reset value points", what));
    else if (entry_zero !== want_zero)
      fail($sformatf("%s: entry 0 is %h, expected %h", what, entry_zero, want_zero));
    if (entry_value !== want_value)
      fail($sformatf("%s: entry 0x%0h is %h, expected %h", what, PULSE_ENTRY, entry_value, want_value));

    // restore the setup
    reg_write(A_STATUS, 32'h0000_0002);
    reg_write(A_EGO_X, PULSE_EGO_X);
    if (entry_zero !== PULSE_ENTRY_ZERO_VALUE) begin
      reg_write(A_TABLE_ADDR, 0);
      reg_write(A_TABLE_DATA, PULSE_ENTRY_ZERO_VALUE);
      reg_write(A_TABLE_ADDR, PULSE_ENTRY);
    end
    if (entry_value !== PULSE_ENTRY_VALUE)
      reg_write(A_TABLE_DATA, PULSE_ENTRY_VALUE);
  endtask

  // Place one transfer against one rst_n pulse, which falls fall_offset ns
  // after the pclk edge that samples the setup phase (before it when
  // negative) and stays low for low_cycles clk cycles. Then check the
  // outcome and restore the setup.
  task automatic pulse_place(int kind, real fall_offset, int low_cycles, int sweep);
    logic [31:0] data;
    logic [31:0] wdata;
    bit          slverr;
    bit          aborted;
    bit          served;
    int          lead;
    int          rule;
    int          row;
    longint      reference;
    longint      rise_edge;
    real         setup_ns;
    real         fall_ns;
    real         rise_ns;
    string       where;
    string       what;

    pulse_count++;
    wdata = kind == PULSE_STATUS_WRITE ? 32'h0000_0002 : 32'hD000_0000 | 32'(pulse_count);
    lead = 4;
    if (fall_offset < 0.0)
      lead += int'($ceil(-fall_offset / (2.0 * pclk_half_ns)));

    // the setup edge is the lead-th pclk edge after the reference edge
    @(posedge pclk);
    #1;
    reference = apb.edge_count;
    setup_ns = $realtime - 1.0 + real'(lead) * 2.0 * pclk_half_ns;
    fork
      begin
        repeat (lead - 1) @(posedge pclk);
        #1;
        apb_transfer(kind != PULSE_TABLE_READ, kind == PULSE_STATUS_WRITE ? A_STATUS : A_TABLE_DATA, wdata, data,
                     slverr, aborted);
      end
      begin
        #(setup_ns + fall_offset - $realtime);
        rst_n = 0;
        fall_ns = $realtime;
        #(real'(low_cycles) * period_ns);
        rst_n = 1;
        rise_ns = $realtime;
        rise_edge = apb.edge_count;
      end
    join

    // five pclk edges after the rise, transfers are served again
    while (apb.edge_count < rise_edge + 5)
      @(posedge pclk);

    served = !slverr;
    rule = pulse_rule(setup_ns, fall_ns, rise_ns, TAKEN_AT_ONCE, where, row);
    what = $sformatf("%s, rst_n low %0d cycles, setup edge %0.2f ns from the fall and %0.2f ns from the rise (%s)",
                     pulse_kind_name(kind), low_cycles, setup_ns - fall_ns, setup_ns - rise_ns, where);
    $display("[tb] %s: %s", what, pick(served, "served", "refused"));
    if (served)
      pulse_served[sweep][kind]++;
    else
      pulse_refused[sweep][kind]++;

    if (aborted)
      fail($sformatf("%s: transfer abandoned", what));
    if (apb.setup_edge != reference + lead)
      fail($sformatf("%s: setup edge %0d, placed at %0d", what, apb.setup_edge, reference + lead));
    pulse_outcome_expect(what, kind, rule, served, data, wdata, setup_ns <= fall_ns + 0.01, setup_ns > rise_ns, 0,
                         0);
  endtask

  task automatic pulse_summary(int sweep, string what);
    for (int kind = 0; kind < 3; kind++)
      $display("[tb] %s, %s, rst_n low %0d cycles: %0d served, %0d refused", what, pulse_kind_name(kind),
               PULSE_LOW_CYCLES[sweep % 2], pulse_served[sweep][kind], pulse_refused[sweep][kind]);
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back transfers against an rst_n pulse

  localparam int FIRST_TABLE_ADDR = 0;
  localparam int FIRST_EGO_X = 1;
  localparam int FIRST_ID = 2;
  localparam int FIRST_REFUSAL = 3;
  localparam logic [11:0] PAIR_UNLISTED = 12'h02C;

  localparam int PAIR_LOW_CYCLES [2] = '{16, 24};

  int pair_count = 0;
  int pair_served [4][2][3];
  int pair_refused [4][2][3];
  int pair_first_served [4][2];
  int pair_first_refused [4][2];
  int pair_rows [4][2][PULSE_ROWS];

  function automatic string first_name(int first);
    case (first)
      FIRST_TABLE_ADDR: return "TABLE_ADDR write";
      FIRST_EGO_X: return "EGO_X write";
      FIRST_ID: return "ID read";
      default: return "refusal";
    endcase
  endfunction

  // Place a first transfer after an idle cycle and the measured transfer
  // right behind it, against an rst_n pulse of PAIR_LOW_CYCLES[sweep] that
  // falls fall_offset ns after P0, the first transfer's pready edge when no
  // reset meets it. The measured setup phase is then sampled at P0 + 10 ns.
  // Both outcomes are judged by the setup edges that the master saw, since
  // a reset that meets the first transfer moves P0.
  task automatic pair_place(int first, int kind, real fall_offset, int sweep);
    logic [31:0] wdata;
    logic [31:0] first_wdata;
    logic [31:0] first_data;
    logic [11:0] first_address;
    bit          first_write;
    bit          first_served;
    bit          served;
    bit          one_edge_later;
    bit          address_kept;
    int          low_cycles;
    int          first_kind;
    int          first_cycles;
    int          cycles;
    int          lead;
    int          rule;
    int          first_rule;
    int          row;
    int          first_row;
    longint      reference;
    longint      rise_edge;
    real         pclk_ns;
    real         reference_ns;
    real         ready_ns;
    real         first_setup_ns;
    real         first_ready_ns;
    real         setup_ns;
    real         fall_ns;
    real         rise_ns;
    string       where;
    string       first_where;
    string       what;

    pair_count++;
    pclk_ns = 2.0 * pclk_half_ns;
    low_cycles = PAIR_LOW_CYCLES[sweep];
    wdata = kind == PULSE_STATUS_WRITE ? 32'h0000_0002 : 32'hE000_0000 | 32'(pair_count);
    case (first)
      FIRST_TABLE_ADDR: first_address = A_TABLE_ADDR;
      FIRST_EGO_X: first_address = A_EGO_X;
      FIRST_ID: first_address = A_ID;
      default: first_address = PAIR_UNLISTED;
    endcase
    first_write = first == FIRST_TABLE_ADDR || first == FIRST_EGO_X;
    first_wdata = first == FIRST_TABLE_ADDR ? PULSE_ENTRY : 32'h0000_2000 | 32'(pair_count % 4096);
    first_kind = address_kind(first_address);
    first_cycles = transfer_cycles(AFTER_IDLE, first_kind);
    lead = 4;
    if (fall_offset + real'(first_cycles - 1) * pclk_ns < 0.0)
      lead += int'($ceil(-(fall_offset + real'(first_cycles - 1) * pclk_ns) / pclk_ns));

    // both transfers, no idle cycle between them
    apb.plan_write.push_back(first_write);
    apb.plan_address.push_back(first_address);
    apb.plan_wdata.push_back(first_wdata);
    apb.plan_drop.push_back(0);
    apb.plan_write.push_back(kind != PULSE_TABLE_READ);
    apb.plan_address.push_back(kind == PULSE_STATUS_WRITE ? A_STATUS : A_TABLE_DATA);
    apb.plan_wdata.push_back(wdata);
    apb.plan_drop.push_back(0);

    // the first setup edge is the lead-th pclk edge after the reference edge
    @(posedge pclk);
    #1;
    reference = apb.edge_count;
    reference_ns = $realtime - 1.0;
    ready_ns = reference_ns + real'(lead + first_cycles - 1) * pclk_ns;
    fork
      begin
        repeat (lead - 1) @(posedge pclk);
        #1;
        request_plan = 1;
        request_pending = 1;
        wait (!request_pending);
        request_plan = 0;
      end
      begin
        #(ready_ns + fall_offset - $realtime);
        rst_n = 0;
        fall_ns = $realtime;
        #(real'(low_cycles) * period_ns);
        rst_n = 1;
        rise_ns = $realtime;
        rise_edge = apb.edge_count;
      end
    join

    while (apb.edge_count < rise_edge + 5)
      @(posedge pclk);

    if (apb.plan_done.size() != 2) begin
      fail($sformatf("%s then %s, rst_n falling %0.2f ns after P0: %0d of 2 transfers completed", first_name(first),
                     pulse_kind_name(kind), fall_offset, apb.plan_done.size()));
      return;
    end

    first_setup_ns = reference_ns + real'(apb.plan_setup[0] - reference) * pclk_ns;
    first_ready_ns = reference_ns + real'(apb.plan_done[0] - reference) * pclk_ns;
    setup_ns = reference_ns + real'(apb.plan_setup[1] - reference) * pclk_ns;
    first_data = apb.plan_rdata[0];
    first_served = !apb.plan_slverr[0];
    served = !apb.plan_slverr[1];
    cycles = int'(apb.plan_done[0] - apb.plan_setup[0]) + 1;

    // A crossing write refused in the cycles of a refusal was refused by
    // the bridge, so the measured transfer follows a refusal.
    one_edge_later = HOLDS_ENDED_ACCESS ? TAKEN_ONE_EDGE_LATER : TAKEN_AT_ONCE;
    if (first_kind == KIND_CROSSING && (first_served || cycles != transfer_cycles(AFTER_IDLE, KIND_REFUSAL)))
      one_edge_later = TAKEN_ONE_EDGE_LATER;
    rule = pulse_rule(setup_ns, fall_ns, rise_ns, one_edge_later, where, row);
    first_rule = pulse_rule(first_setup_ns, fall_ns, rise_ns, TAKEN_AT_ONCE, first_where, first_row);

    what = $sformatf("%s after %s, rst_n low %0d cycles from %0.2f ns %s P0, setup edge %0.2f ns from the fall (%s)",
                     pulse_kind_name(kind), first_name(first), low_cycles,
                     fall_ns >= first_ready_ns ? fall_ns - first_ready_ns : first_ready_ns - fall_ns,
                     pick(fall_ns >= first_ready_ns, "after", "before"), setup_ns - fall_ns, where);
    $display("[tb] %s: %s, after the %s %s (%s)", what, pick(served, "served", "refused"), first_name(first),
             pick(first_served, "served", "refused"), first_where);
    if (served)
      pair_served[first][sweep][kind]++;
    else
      pair_refused[first][sweep][kind]++;
    if (first_served)
      pair_first_served[first][sweep]++;
    else
      pair_first_refused[first][sweep]++;
    pair_rows[first][sweep][row]++;

    // placement
    if (apb.plan_setup[0] != reference + lead)
      fail($sformatf("%s: first setup edge %0d, placed at %0d", what, apb.plan_setup[0], reference + lead));
    if (apb.plan_setup[1] != apb.plan_done[0] + 1)
      fail($sformatf("%s: setup edge %0d is not the one after the first pready at %0d", what, apb.plan_setup[1],
                     apb.plan_done[0]));
    if ((first_kind != KIND_CROSSING || fall_ns > ready_ns + 0.01) && cycles != first_cycles)
      fail($sformatf("%s: the %s took %0d cycles, expected %0d", what, first_name(first), cycles, first_cycles));

    // the first transfer, taken at once after its idle cycle
    case (first)
      FIRST_ID:
        if (!first_served || first_data !== ID_VALUE)
          fail($sformatf("%s: ID read returned %h with apb_pslverr %0d", what, first_data, !first_served));
      FIRST_REFUSAL:
        if (first_served || first_data !== 0)
          fail($sformatf("%s: read of the unlisted %h returned %h with apb_pslverr %0d", what, PAIR_UNLISTED,
                         first_data, !first_served));
      default: begin
        if (first_rule == RULE_SERVED && !first_served)
          fail($sformatf("%s: the %s was refused, the interface requires it served", what, first_name(first)));
        if (first_rule == RULE_REFUSED && first_served)
          fail($sformatf("%s: the %s was served, the interface requires it refused", what, first_name(first)));
      end
    endcase

    // A first write served after the rise is not undone by the reset.
    address_kept = first == FIRST_TABLE_ADDR && first_served && first_setup_ns > rise_ns;
    pulse_outcome_expect(what, kind, rule, served, apb.plan_rdata[1], wdata, setup_ns <= fall_ns + 0.01,
                         setup_ns > rise_ns, address_kept,
                         first == FIRST_EGO_X && first_served && first_setup_ns > rise_ns ? first_wdata : 32'h0);
  endtask

  // Counts by kind and by row of the measured setup edge. Every row but the
  // edge allowance must be reached, or the sweep misses the table.
  task automatic pair_summary(int first, int sweep);
    string counts;
    string separator;
    for (int kind = 0; kind < 3; kind++)
      $display("[tb] %s after %s, no idle cycle, rst_n low %0d cycles: %0d served, %0d refused",
               pulse_kind_name(kind), first_name(first), PAIR_LOW_CYCLES[sweep], pair_served[first][sweep][kind],
               pair_refused[first][sweep][kind]);
    $display("[tb] the %s itself: %0d served, %0d refused", first_name(first), pair_first_served[first][sweep],
             pair_first_refused[first][sweep]);
    counts = "";
    separator = " ";
    for (int row = 0; row < PULSE_ROWS; row++) begin
      counts = {counts, separator, $sformatf("%s %0d", row_name(row), pair_rows[first][sweep][row])};
      separator = ", ";
    end
    $display("[tb] measured setup edges by row:%s", counts);
    for (int row = 0; row < PULSE_ROWS; row++)
      if (row != ROW_ON_EDGE && pair_rows[first][sweep][row] == 0)
        fail($sformatf("after %s, rst_n low %0d cycles: no measured setup edge %s", first_name(first),
                       PAIR_LOW_CYCLES[sweep], row_name(row)));
  endtask

  task automatic run_reset_transfer();
    start_up();
    clear_core_reset();
    pulse_setup();
    status_expect(0, 0, 0, 1, 0, "setup before the pulses");
    reg_expect(A_EGO_X, 32'hFFFF_FFFF, PULSE_EGO_X, "EGO_X before the pulses");
    table_expect(0, PULSE_ENTRY_ZERO_VALUE, "entry 0 before the pulses");
    table_expect(PULSE_ENTRY, PULSE_ENTRY_VALUE, "entry 0x15 before the pulses");
    for (int sweep = 0; sweep < 4; sweep++)
      for (int kind = 0; kind < 3; kind++) begin
        pulse_served[sweep][kind] = 0;
        pulse_refused[sweep][kind] = 0;
      end

    // The fall swept from 30 ns after the setup edge to 25 ns before it,
    // in steps of 0.25 ns within 12 ns of the edge and 1 ns beyond
    for (int sweep = 0; sweep < 2; sweep++) begin
      $display("[tb] %0t rst_n low %0d cycles, its fall swept across the setup edge", $time,
               PULSE_LOW_CYCLES[sweep]);
      for (int quarter = 120; quarter >= -100; quarter--) begin
        if ((quarter < -48 || quarter > 48) && quarter % 4 != 0)
          continue;
        for (int kind = 0; kind < 3; kind++)
          pulse_place(kind, real'(quarter) * 0.25, PULSE_LOW_CYCLES[sweep], sweep);
      end
      pulse_summary(sweep, "fall swept");
    end

    // The setup swept from 20 ns before the rise to 80 ns after it, in
    // steps of 1 ns, and of 0.25 ns within 0.75 ns of the rise and of the
    // ends of the four pclk periods after it
    for (int sweep = 0; sweep < 2; sweep++) begin
      $display("[tb] %0t rst_n low %0d cycles, the setup edge swept across its rise", $time,
               PULSE_LOW_CYCLES[sweep]);
      for (int quarter = -80; quarter <= 320; quarter++) begin
        int nearest;
        nearest = (quarter + 20) / 40 * 40;
        if (quarter % 4 != 0 && (nearest < 0 || nearest > 160 || quarter - nearest > 3 || nearest - quarter > 3))
          continue;
        for (int kind = 0; kind < 3; kind++)
          pulse_place(kind, -real'(quarter) * 0.25 - real'(PULSE_LOW_CYCLES[sweep]) * period_ns,
                      PULSE_LOW_CYCLES[sweep], 2 + sweep);
      end
      pulse_summary(2 + sweep, "rise swept");
    end
    $display("[tb] %0d transfers placed against rst_n pulses", pulse_count);

    // Back to back: the fall swept in steps of 5 ns from 40 ns after P0 to
    // 40 ns plus the low time before it, so that the measured setup edge at
    // P0 + 10 ns goes from the third pclk edge before the fall to the fifth
    // after the rise. A crossing first transfer is swept 30 ns further, so
    // that its own setup edge passes the rise too. Up to 1.5 ns after P0,
    // where the measured setup is sampled while rst_n is low, the fall also
    // takes steps of 0.1 ns from 0.3 ns at 16 cycles and of 0.25 ns from
    // 0.25 ns at 24. The 24-cycle sweep is offset by 2.5 ns from the
    // 16-cycle one.
    for (int first = 0; first < 4; first++)
      for (int sweep = 0; sweep < 2; sweep++) begin
        int stop;
        for (int kind = 0; kind < 3; kind++) begin
          pair_served[first][sweep][kind] = 0;
          pair_refused[first][sweep][kind] = 0;
        end
        pair_first_served[first][sweep] = 0;
        pair_first_refused[first][sweep] = 0;
        for (int row = 0; row < PULSE_ROWS; row++)
          pair_rows[first][sweep][row] = 0;
        $display("[tb] %0t %s and a transfer right behind it, rst_n low %0d cycles", $time, first_name(first),
                 PAIR_LOW_CYCLES[sweep]);
        stop = -4000 - 100 * PAIR_LOW_CYCLES[sweep];
        if (first == FIRST_TABLE_ADDR || first == FIRST_EGO_X)
          stop -= 3000;
        for (int hundredth = 4000 + 250 * sweep; hundredth >= stop; hundredth -= 500)
          for (int kind = 0; kind < 3; kind++)
            pair_place(first, kind, real'(hundredth) * 0.01, sweep);
        for (int hundredth = 150; hundredth >= 25; hundredth -= sweep == 0 ? 10 : 25)
          for (int kind = 0; kind < 3; kind++)
            pair_place(first, kind, real'(hundredth) * 0.01, sweep);
        pair_summary(first, sweep);
      end
    $display("[tb] %0d back-to-back pairs placed against rst_n pulses", pair_count);

    wait_ready();
    status_expect(0, 0, 0, 1, 0, "after the pulses");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    grid_in_tvalid = 0;
    grid_in_tdata = '0;
    grid_in_tuser = '0;
    meas_tvalid = 0;
    meas_tdata = '0;
    meas_tuser = 0;
    for (int i = 0; i < RING; i++)
      sb_mode[i] = 0;
    clear_meas_ring();

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("[tb] run %s, clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": run_workload();
      "pair": run_pair();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "protocol": run_protocol();
      "table": run_table();
      "edges": run_case("edges");
      "converge": run_case("converge");
      "crossing": run_case("crossing");
      "window": begin
        run_case("converge");
        run_case("crossing");
        run_case("drain");
        run_case("close", 1);
        run_case("bound", 1);
      end
      "impulse": run_impulse();
      "cdc": begin
        run_cdc();
        run_reset_transfer();
      end
      "counters": run_counters();
      "reset_transfer": run_reset_transfer();
      "drain": run_case("drain");
      "close": run_case("close", 1);
      "bound": run_case("bound", 1);
      default: fail({"unknown test ", test_name});
    endcase

    clk_cycles(20);
    if (fig_frame_cycles >= 0)
      $display("FIGURE frame_cycles %0d", fig_frame_cycles);
    if (fig_row_latency >= 0)
      $display("FIGURE row_latency_cycles %0d", fig_row_latency);
    if (fig_meas_latency >= 0)
      $display("FIGURE meas_latency_cycles %0d", fig_meas_latency);
    $display("[tb] %0d output bins checked", bins_checked);
    errors += apb.errors;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("[tb] %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(3.0e6);
    if (!finished) begin
      finished = 1;
      $display("ERROR: watchdog expired in run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
