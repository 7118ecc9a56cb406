`timescale 1ns / 1ps

module rxbb_tb;
  import rxbb_model_pkg::*;

  localparam int ALLOW_SERVED = 1;
  localparam int ALLOW_LATE = 2;
  localparam int ALLOW_OVERLAP = 4;
  localparam int ALLOW_NONE = 8;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TIME = 16'h0100;
  localparam logic [15:0] ADDR_PENDING_LO = 16'h0104;
  localparam logic [15:0] ADDR_PENDING_HI = 16'h0108;
  localparam logic [15:0] ADDR_NB_DROPS = 16'h010c;
  localparam logic [15:0] ADDR_FE_GAIN = 16'h0110;
  localparam logic [15:0] ADDR_TH_FACTOR = 16'h0114;
  localparam logic [15:0] ADDR_CIR_STATUS = 16'h0118;
  localparam logic [15:0] ADDR_RES_WRITE = 16'h011c;
  localparam logic [15:0] ADDR_RES_READ = 16'h0120;
  localparam logic [15:0] ADDR_RES_COUNT = 16'h0124;
  localparam logic [15:0] ADDR_RES_POP = 16'h0128;
  localparam logic [15:0] ADDR_RES_LOST = 16'h012c;
  localparam logic [15:0] ADDR_MBIST_CTRL = 16'h0130;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0134;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0138;
  localparam logic [15:0] ADDR_RESULTS = 16'h1000;
  localparam logic [15:0] ADDR_CIR = 16'h2000;
  localparam logic [15:0] ADDR_CONTEXT = 16'h4000;

  localparam real TWO_PI = 6.283185307179586;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [35:0] adc_i = '0;
  logic [35:0] adc_q = '0;
  logic adc_valid = 0;
  wire fe_rx_en;
  wire [5:0] fe_gain;
  logic nb_valid = 0;
  logic [63:0] nb_data = '0;
  wire nb_ready;
  logic apb_clk = 0;
  logic apb_rst_n = 0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [3:0] apb_strb = '0;
  logic [2:0] apb_prot = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire irq;

  rxbb dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .fe_rx_en(fe_rx_en),
    .fe_gain(fe_gain),
    .nb_valid(nb_valid),
    .nb_data(nb_data),
    .nb_ready(nb_ready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_prot(apb_prot),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq)
  );

  // estimates as the bench expects them to end
  class estimate;
    int id;
    logic [63:0] word;
    int anchor;
    int sample;
    longint t_offer;
    longint t_accept;
    longint t_start;
    longint t_last;
    longint m0;
    int allow;
    bit resolved;
    bit stale;
    int outcome = -1;
    bit check_cir;
    int cir_slot = -1;
    rxbb_window model;
  endclass

  class nb_request;
    int anchor;
    int code;
    int freq;
    int phase;
    int sample;
    longint t_start = -1;
    int delay = -1;
    longint offer_at = -1;
    bit offer_in_reset;
    int allow = ALLOW_SERVED;
    bit check_cir;
    estimate accepted;
  endclass

  // one anchor's preamble, or an impulse, as it reaches the adc
  class burst;
    int taps [SYMBOL_SAMPLES];
    longint m_ref;
    longint m_begin;
    longint m_end;
    longint m0;
    int freq;
    int phase;
    real amplitude;
    int paths;
    int delay [4];
    real gain [4];
    real path_phase [4];
    bit impulse;
    int impulse_i;
    int impulse_q;
  endclass

  longint edge_count = 0;
  longint reset_first_edge = -1;
  realtime edge_time = 0;
  realtime clk_period_seen = 0;
  bit timed = 0;
  longint t_now = 0;
  int low_edges = 0;
  bit irq_at_edge = 0;
  longint irq_rise_t = -1;
  event tick;

  string test_name = "workload";
  int run_turn = 0;
  bit verbose = 0;
  int errors = 0;
  int notes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t T=%0d: %s", $time, t_now, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 60) $display("NOTE %0t T=%0d: %s", $time, t_now, message);
  endfunction

  // clocks
  real period_ns = 6.0096;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.0096;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #15.625 apb_clk = ~apb_clk;
  end

  // time base, counted from the first edge that samples rst_n high
  always @(posedge clk) begin
    edge_count++;
    clk_period_seen = $realtime - edge_time;
    edge_time = $realtime;
    if (rst_n !== 1'b1) begin
      timed = 0;
      low_edges++;
      if (low_edges == 1) reset_first_edge = edge_count;
    end else if (!timed) begin
      timed = 1;
      t_now = -3;
      low_edges = 0;
    end else begin
      t_now++;
    end
    if (timed && irq === 1'b1 && !irq_at_edge) irq_rise_t = t_now;
    irq_at_edge = (irq === 1'b1);
    ->tick;
  end

  task automatic wait_t(longint t);
    while (!(timed && t_now >= t)) @(tick);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(tick);
  endtask

  // air: bursts, noise and gaps
  burst bursts[$];
  bit air_on = 0;
  real noise_sigma = 2.0;
  longint quiet_from[$];
  longint quiet_to[$];
  longint gap_from[$];
  longint gap_to[$];

  function automatic real gauss();
    int sum = $urandom_range(0, 1000) + $urandom_range(0, 1000) + $urandom_range(0, 1000);
    return (sum - 1500) / 500.0;
  endfunction

  function automatic int quantize(real value);
    int level = int'($floor(value + 0.5));
    if (level > 31) level = 31;
    if (level < -32) level = -32;
    return level;
  endfunction

  function automatic burst add_preamble(int code, longint m0, int freq, int phase, int lag, real amplitude,
                                        int profile);
    burst b = new;
    for (int p = 0; p < SYMBOL_SAMPLES; p++) b.taps[p] = template_tap(code, p);
    b.m0 = m0;
    b.m_ref = m0 + lag - 64;
    b.m_begin = m0 - 3000;
    b.m_end = m0 + WINDOW_SAMPLES + 3000;
    b.freq = freq;
    b.phase = phase;
    b.amplitude = amplitude;
    case (profile)
      1: begin
        b.paths = 3;
        b.delay = '{0, 3, 9, 0};
        b.gain = '{1.0, 0.5, 0.3, 0.0};
        b.path_phase = '{0.0, 1.3, -2.1, 0.0};
      end
      2: begin
        b.paths = 3;
        b.delay = '{0, 5, 12, 0};
        b.gain = '{0.35, 1.0, 0.4, 0.0};
        b.path_phase = '{0.4, -0.7, 2.5, 0.0};
      end
      3: begin
        b.paths = 2;
        b.delay = '{0, 1, 0, 0};
        b.gain = '{1.0, 0.6, 0.0, 0.0};
        b.path_phase = '{0.0, 0.3, 0.0, 0.0};
      end
      4: begin
        b.paths = 3;
        b.delay = '{0, 1, 2, 0};
        b.gain = '{0.5, 1.0, 0.3, 0.0};
        b.path_phase = '{0.0, -0.2, 0.9, 0.0};
      end
      default: begin
        b.paths = 1;
        b.delay = '{0, 0, 0, 0};
        b.gain = '{1.0, 0.0, 0.0, 0.0};
        b.path_phase = '{0.0, 0.0, 0.0, 0.0};
      end
    endcase
    bursts.push_back(b);
    return b;
  endfunction

  function automatic void add_impulse(longint m, int value_i, int value_q);
    burst b = new;
    b.impulse = 1;
    b.m_ref = m;
    b.m_begin = m;
    b.m_end = m + 1;
    b.impulse_i = value_i;
    b.impulse_q = value_q;
    bursts.push_back(b);
  endfunction

  function automatic void add_quiet(longint from_m, longint to_m);
    quiet_from.push_back(from_m);
    quiet_to.push_back(to_m);
  endfunction

  function automatic void add_gap(longint from_t, longint to_t);
    gap_from.push_back(from_t);
    gap_to.push_back(to_t);
  endfunction

  function automatic bit in_gap(longint t);
    foreach (gap_from[k]) if (t >= gap_from[k] && t <= gap_to[k]) return 1;
    return 0;
  endfunction

  function automatic bit is_quiet(longint m);
    foreach (quiet_from[k]) if (m >= quiet_from[k] && m <= quiet_to[k]) return 1;
    return 0;
  endfunction

  function automatic void sample_at(longint m, output int value_i, output int value_q);
    real sum_i = 0.0;
    real sum_q = 0.0;
    foreach (bursts[k]) begin
      burst b = bursts[k];
      if (m < b.m_begin || m >= b.m_end) continue;
      if (b.impulse) begin
        sum_i += b.impulse_i;
        sum_q += b.impulse_q;
        continue;
      end
      for (int path = 0; path < b.paths; path++) begin
        longint offset = m - b.m_ref - b.delay[path];
        int tap = b.taps[int'(((offset % SYMBOL_SAMPLES) + SYMBOL_SAMPLES) % SYMBOL_SAMPLES)];
        longint theta;
        real angle;
        if (tap == 0) continue;
        theta = ((longint'(b.phase) * 32 + (m - b.m0) * b.freq) % 65536 + 65536) % 65536;
        angle = TWO_PI * theta / 65536.0 + b.path_phase[path];
        sum_i += b.amplitude * b.gain[path] * tap * $cos(angle);
        sum_q += b.amplitude * b.gain[path] * tap * $sin(angle);
      end
    end
    if (!is_quiet(m)) begin
      sum_i += noise_sigma * gauss();
      sum_q += noise_sigma * gauss();
    end
    value_i = quantize(sum_i);
    value_q = quantize(sum_q);
  endfunction

  function automatic void prune_bursts(longint m);
    for (int k = bursts.size() - 1; k >= 0; k--)
      if (bursts[k].m_end < m) bursts.delete(k);
  endfunction

  function automatic void drive_adc(bit next_timed, longint t_next);
    if (!air_on) begin
      adc_valid = 0;
      adc_i = '0;
      adc_q = '0;
      return;
    end
    if (next_timed && t_next >= 0 && in_gap(t_next)) begin
      adc_valid = 0;
      adc_i = {$urandom, $urandom};
      adc_q = {$urandom, $urandom};
      return;
    end
    adc_valid = 1;
    for (int lane = 0; lane < 6; lane++) begin
      int value_i, value_q;
      if (next_timed && t_next >= 0) begin
        sample_at(6 * t_next + lane, value_i, value_q);
      end else begin
        value_i = quantize(noise_sigma * gauss());
        value_q = quantize(noise_sigma * gauss());
      end
      adc_i[6*lane+:6] = value_i[5:0];
      adc_q[6*lane+:6] = value_q[5:0];
    end
    if (next_timed && t_next >= 0 && t_next % 1024 == 0) prune_bursts(6 * t_next);
  endfunction

  // samples as the block sampled them, by stream index
  byte record_i[$];
  byte record_q[$];
  bit record_valid[$];

  function automatic void record_edge();
    if (!timed || t_now < 0) return;
    if (record_valid.size() != t_now) begin
      fail($sformatf("sample record holds %0d edges at T=%0d", record_valid.size(), t_now));
      return;
    end
    record_valid.push_back(adc_valid === 1'b1);
    for (int lane = 0; lane < 6; lane++) begin
      record_i.push_back(adc_valid === 1'b1 ? byte'($signed(adc_i[6*lane+:6])) : 8'sd0);
      record_q.push_back(adc_valid === 1'b1 ? byte'($signed(adc_q[6*lane+:6])) : 8'sd0);
    end
  endfunction

  // scoreboard
  estimate estimates[$];
  int estimate_count = 0;
  int drops_expected = 0;
  int lost_expected = 0;
  int th_shadow = 16;

  // values the requested gain may hold, oldest first
  int gain_values[$] = '{0};
  bit gain_moving = 0;
  bit gain_writing = 0;
  bit gain_abandoned = 0;
  bit gain_reading = 0;
  longint gain_setup_edge = 0;
  longint gain_settle = 0;
  longint gain_done_t = -1;
  realtime gain_setup_time = 0;
  realtime gain_done_time = 0;
  realtime apb_edge_time = 0;
  realtime apb_period_seen = 0;
  int gain_write_resets = 0;
  logic [63:0] gain_seen = '0;
  logic [5:0] gain_port = '0;
  logic rx_en_port = 1'b0;
  int rise_gain[longint];
  bit irq_enable_shadow = 0;
  longint last_served_start = -1000000;
  int correlation_cycles = 0;
  int main_resets = 0;
  estimate slot_owner [4];
  logic [63:0] context_word [64];

  function automatic string describe(logic [63:0] word);
    return $sformatf("anchor %0d status %0d gap %0d peak %0d mag %0d time %0d", word[63:58], word[57:56],
                     word[55], word[54:47], word[46:32], $signed(word[31:0]));
  endfunction

  function automatic void main_reset_seen();
    main_resets++;
    foreach (estimates[k]) begin
      estimates[k].stale = 1;
      if (!estimates[k].resolved) begin
        estimates[k].allow = ALLOW_NONE;
        estimates[k].resolved = 1;
        estimates[k].outcome = -2;
      end
    end
    record_i.delete();
    record_q.delete();
    record_valid.delete();
    bursts.delete();
    quiet_from.delete();
    quiet_to.delete();
    gap_from.delete();
    gap_to.delete();
    th_shadow = 16;
    gain_values = '{0};
    gain_moving = 0;
    gain_settle = 0;
    gain_abandoned = 0;
    drops_expected = 0;
    lost_expected = 0;
    last_served_start = -1000000;
    foreach (slot_owner[k]) slot_owner[k] = null;
  endfunction

  function automatic void accept_estimate(nb_request request, logic [63:0] word, longint t_offer, bit offer_timed);
    estimate e;
    longint delay = longint'(word[23:0]);
    if (!timed) begin
      note($sformatf("word for anchor %0d transferred in reset, lost", request.anchor));
      return;
    end
    if (!offer_timed || word[26:24] >= 6) begin
      if (drops_expected < 255) drops_expected++;
      return;
    end
    e = new;
    e.id = estimate_count++;
    e.word = word;
    e.anchor = int'(word[63:58]);
    e.sample = int'(word[26:24]);
    e.t_offer = t_offer;
    e.t_accept = t_now;
    e.t_start = t_offer + delay;
    e.m0 = 6 * e.t_start + e.sample;
    e.t_last = e.t_start + (e.sample + WINDOW_SAMPLES - 1) / 6;
    e.allow = request.allow;
    e.check_cir = request.check_cir;
    if (delay < 64 && !(e.allow & ALLOW_LATE)) fail($sformatf("estimate %0d with D=%0d must be late", e.id, delay));
    if ((e.allow & ALLOW_SERVED) && e.t_start - t_now < 400 && !(e.allow & ALLOW_LATE)) begin
      note($sformatf("estimate %0d accepted %0d cycles ahead, served or late", e.id, e.t_start - t_now));
      e.allow |= ALLOW_LATE;
    end
    foreach (estimates[k]) begin
      estimate previous = estimates[k];
      longint ahead = previous.t_start - t_now;
      if (previous.resolved || previous.anchor != e.anchor || !(previous.allow & ALLOW_SERVED)) continue;
      if (ahead > 336) previous.allow = ALLOW_NONE;
      else if (ahead > 120) previous.allow |= ALLOW_NONE;
    end
    estimates.push_back(e);
    request.accepted = e;
    context_word[e.anchor] = word;
  endfunction

  function automatic void run_model(estimate e);
    if (e.model != null) return;
    e.model = new;
    e.model.set_estimate(e.word);
    e.model.th_factor = th_shadow;
    e.model.m0 = e.m0;
    e.model.gap = 0;
    if (record_valid.size() <= e.t_last) begin
      fail($sformatf("result of anchor %0d before its window ended (T_last %0d)", e.anchor, e.t_last));
      return;
    end
    for (longint t = e.t_start; t <= e.t_last; t++) if (!record_valid[t]) e.model.gap = 1;
    for (int n = 0; n < WINDOW_SAMPLES; n++) begin
      e.model.sample_i[n] = record_i[e.m0+n];
      e.model.sample_q[n] = record_q[e.m0+n];
    end
    e.model.run();
  endfunction

  function automatic void resolve(estimate e, int status);
    e.resolved = 1;
    e.outcome = status;
  endfunction

  function automatic estimate match_result(logic [63:0] word, longint rise);
    int anchor = int'(word[63:58]);
    int status = int'(word[57:56]);
    estimate chosen = null;
    if (status >= 2) begin
      int flag = status == 2 ? ALLOW_LATE : ALLOW_OVERLAP;
      foreach (estimates[k]) begin
        estimate e = estimates[k];
        if (!e.resolved && e.anchor == anchor && (e.allow & flag) && word === miss_word(anchor, status, e.m0)) begin
          chosen = e;
          break;
        end
      end
      if (chosen == null) fail($sformatf("unexpected result %016h (%s)", word, describe(word)));
      else resolve(chosen, status);
      return chosen;
    end
    foreach (estimates[k]) begin
      estimate e = estimates[k];
      if (e.resolved || e.anchor != anchor || !(e.allow & ALLOW_SERVED) || e.t_last >= t_now) continue;
      if (chosen == null || e.t_start < chosen.t_start) chosen = e;
    end
    if (chosen == null) begin
      fail($sformatf("unexpected result %016h (%s)", word, describe(word)));
      return null;
    end
    run_model(chosen);
    if (chosen.model == null) return null;
    if (word !== chosen.model.result && (chosen.allow & (ALLOW_NONE | ALLOW_LATE))) begin
      foreach (estimates[k]) begin
        estimate e = estimates[k];
        if (e.resolved || e == chosen || e.anchor != anchor || !(e.allow & ALLOW_SERVED) || e.t_last >= t_now)
          continue;
        run_model(e);
        if (e.model != null && word === e.model.result) begin
          note($sformatf("window of estimate %0d gave no result, the next one of anchor %0d did", chosen.id, anchor));
          chosen = e;
          break;
        end
      end
    end
    if (word !== chosen.model.result)
      fail($sformatf("result of estimate %0d (anchor %0d, T_start %0d): expected %016h (%s), seen %016h (%s)",
                     chosen.id, anchor, chosen.t_start, chosen.model.result, describe(chosen.model.result), word,
                     describe(word)));
    if (chosen.t_start <= last_served_start)
      fail($sformatf("result of the window at T_start %0d came after the one at %0d", chosen.t_start,
                     last_served_start));
    last_served_start = chosen.t_start;
    foreach (estimates[k]) begin
      estimate e = estimates[k];
      if (!e.resolved && e.allow == ALLOW_SERVED && e.t_start < chosen.t_start) begin
        fail($sformatf("no result for estimate %0d (anchor %0d, T_start %0d) before the window at %0d", e.id,
                       e.anchor, e.t_start, chosen.t_start));
        resolve(e, -3);
      end
    end
    resolve(chosen, int'(word[57:56]));
    if (verbose)
      $display("WINDOW anchor %0d T_start %0d status %0d gap %0d peak %0d first %0d frac %0d magnitude %0d", anchor,
               chosen.t_start, chosen.model.status, chosen.model.gap, chosen.model.peak, chosen.model.first_path,
               chosen.model.frac, chosen.model.magnitude[chosen.model.peak]);
    if (rise > chosen.t_last && rise - chosen.t_last > correlation_cycles)
      correlation_cycles = int'(rise - chosen.t_last);
    return chosen;
  endfunction

  function automatic bit results_outstanding();
    foreach (estimates[k]) if (!estimates[k].resolved && !(estimates[k].allow & ALLOW_NONE)) return 1;
    return 0;
  endfunction

  // 1 must be open, 0 must be closed, 2 either
  function automatic int fe_expected(longint t);
    int expected = 0;
    foreach (estimates[k]) begin
      estimate e = estimates[k];
      if (e.stale || !(e.allow & ALLOW_SERVED)) continue;
      if (e.resolved && e.outcome >= 2) continue;
      if (t < e.t_start - 32 || t > e.t_last) continue;
      if (e.allow == ALLOW_SERVED || (e.resolved && e.outcome <= 1)) return 1;
      expected = 2;
    end
    return expected;
  endfunction

  // nb source
  nb_request nb_queue[$];
  nb_request nb_current;
  longint nb_offer_t = 0;
  bit nb_offer_timed = 0;
  bit nb_transfer_next = 0;
  int nb_wait = 0;
  int nb_idle = 0;
  int nb_stalls = 0;
  bit nb_random_gaps = 1;
  int nb_wait_limit = 3000;

  function automatic void nb_after_edge();
    if (nb_current != null && nb_transfer_next) begin
      accept_estimate(nb_current, nb_data, nb_offer_t, nb_offer_timed);
      nb_current = null;
      nb_idle = nb_random_gaps ? $urandom_range(0, 3) : 0;
    end
    nb_transfer_next = 0;
  endfunction

  function automatic bit nb_can_offer(nb_request request, bit next_timed, longint t_next);
    if (request.offer_in_reset) return !next_timed && low_edges >= 8;
    if (!next_timed) return 0;
    if (request.offer_at >= 0) return t_next == request.offer_at;
    return t_next >= 1;
  endfunction

  function automatic void nb_before_edge(bit next_timed, longint t_next);
    if (nb_current == null) begin
      if (nb_idle > 0) nb_idle--;
      else if (nb_queue.size() > 0 && nb_can_offer(nb_queue[0], next_timed, t_next)) begin
        nb_request request = nb_queue.pop_front();
        longint delay = request.delay;
        if (delay < 0) delay = request.t_start - t_next;
        if (delay < 0 || delay >= 2 ** 24) begin
          fail($sformatf("word for anchor %0d offered too late for T_start %0d", request.anchor, request.t_start));
          delay = 0;
        end
        nb_current = request;
        nb_offer_t = t_next;
        nb_offer_timed = next_timed && t_next >= 1;
        nb_data = nb_word(request.anchor, request.code, request.freq, request.phase, request.sample, int'(delay));
        nb_wait = 0;
      end
    end
    if (nb_current != null) begin
      nb_valid = 1;
      if (++nb_wait == nb_wait_limit)
        fail($sformatf("word for anchor %0d not taken in %0d cycles", nb_current.anchor, nb_wait_limit));
    end else begin
      nb_valid = 0;
      nb_data = {$urandom, $urandom};
    end
    nb_transfer_next = nb_valid && nb_ready === 1'b1;
    if (nb_valid && timed && t_now >= 1 && nb_ready !== 1'b1) nb_stalls++;
  endfunction

  // main-domain outputs, seen after the edge just passed
  function automatic void check_clk_outputs();
    if (!timed && low_edges >= 5) begin
      if (fe_rx_en !== 1'b0) fail("fe_rx_en not low in reset");
      if (fe_gain !== 6'd0) fail("fe_gain not zero in reset");
      if (nb_ready !== 1'b0) fail("nb_ready not low in reset");
    end
    if (!timed || main_resets == 0) return;
    if (t_now < 0 && nb_ready !== 1'b0) fail("nb_ready high before the edge with T = 0");
    if (t_now == 0 && nb_ready !== 1'b1) fail("nb_ready not high after the edge with T = 0");
    case (fe_expected(t_now))
      0: if (fe_rx_en !== 1'b0) fail("fe_rx_en high outside every window");
      1: if (fe_rx_en !== 1'b1) fail("fe_rx_en low inside a window");
      default: ;
    endcase
  endfunction

  // fe_gain holds at every edge before which fe_rx_en was high, else takes the requested gain
  function automatic void check_gain();
    int found = -1;
    if (timed && rx_en_port === 1'b1 && fe_gain !== gain_port)
      fail($sformatf("fe_gain moved from %0d to %0d while fe_rx_en was high", gain_port, fe_gain));
    if (gain_settle > 0 && edge_count >= gain_settle) begin
      gain_values = '{gain_values[$]};
      gain_settle = 0;
      gain_moving = 0;
    end
    if (timed && main_resets > 0 && rx_en_port === 1'b0) begin
      foreach (gain_values[k])
        if (found < 0 && fe_gain === 6'(gain_values[k])
            && (k < gain_values.size() - 1 || !gain_writing || edge_count > gain_setup_edge))
          found = k;
      if (found < 0) begin
        fail($sformatf("fe_gain %0d, requested gain one of %p", fe_gain, gain_values));
      end else if (gain_moving) begin
        repeat (found) void'(gain_values.pop_front());
      end else begin
        gain_values = '{gain_values[found]};
      end
    end
    if (timed && rx_en_port === 1'b0 && fe_rx_en === 1'b1) rise_gain[t_now] = int'(fe_gain);
    if (gain_reading && !$isunknown(fe_gain)) gain_seen[fe_gain] = 1'b1;
    gain_port = fe_gain;
    rx_en_port = fe_rx_en;
  endfunction

  // runs of edges with nb_ready low; a run cut by a main-domain reset is dropped
  int ready_low_edges = 0;
  longint ready_fall_t = -1;
  int ready_runs[$];
  longint ready_run_start[$];

  function automatic void track_ready();
    if (!timed || t_now < 1) begin
      ready_low_edges = 0;
      return;
    end
    if (nb_ready !== 1'b1) begin
      if (ready_low_edges == 0) ready_fall_t = t_now;
      ready_low_edges++;
    end else if (ready_low_edges > 0) begin
      ready_runs.push_back(ready_low_edges);
      ready_run_start.push_back(ready_fall_t);
      ready_low_edges = 0;
    end
  endfunction

  bit main_reset_hold = 1;

  always @(negedge clk) begin
    bit next_timed;
    longint t_next;
    if (!timed && low_edges == 1) main_reset_seen();
    record_edge();
    nb_after_edge();
    check_clk_outputs();
    check_gain();
    track_ready();
    rst_n = !main_reset_hold;
    next_timed = rst_n;
    t_next = timed ? t_now + 1 : -3;
    drive_adc(next_timed, t_next);
    nb_before_edge(next_timed, t_next);
  end

  // apb master
  bit apb_busy = 0;
  int apb_setups = 0;
  int apb_cycles_max = 0;
  int apb_idle_cycles = 0;
  int quiet_irq_rises = 0;
  bit irq_seen = 0;
  int irq_enable_age = 0;
  int apb_reset_edges = 0;

  // one process drives the bus and callers queue their accesses, which keeps the simulator's code small
  class apb_request;
    int id;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
    int limit;
    bit at_edge;
    bit allow_x;
    bit shadow;
    logic [31:0] rdata;
    bit error;
    bit abandoned;
  endclass

  apb_request apb_queue[$];
  int apb_issued = 0;
  int apb_finished = 0;
  event apb_posted;
  event apb_done;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit error,
                            output bit abandoned, input int limit = 24, input bit at_edge = 0,
                            input bit allow_x = 0, input bit shadow = 0);
    apb_request request = new;
    request.id = ++apb_issued;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.strb = strb;
    request.limit = limit;
    request.at_edge = at_edge;
    request.allow_x = allow_x;
    request.shadow = shadow;
    apb_queue.push_back(request);
    ->apb_posted;
    while (apb_finished < request.id) @(apb_done);
    rdata = request.rdata;
    error = request.error;
    abandoned = request.abandoned;
  endtask

  task automatic apb_drive(apb_request request);
    int cycles = 0;
    bit write = request.write;
    logic [15:0] addr = request.addr;
    int limit = request.limit;
    logic [31:0] rdata = '0;
    bit error = 0;
    bit abandoned = 0;
    if (!request.at_edge) @(negedge apb_clk);
    while (apb_rst_n !== 1'b1) @(negedge apb_clk);
    apb_busy = 1;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? request.wdata : $urandom;
    apb_strb = write ? request.strb : 4'h0;
    apb_prot = 3'($urandom);
    apb_setups++;
    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      abandoned = 1;
    end else begin
      apb_enable = 1;
      cycles = 1;
      while (apb_ready !== 1'b1) begin
        @(negedge apb_clk);
        if (apb_rst_n !== 1'b1) begin
          abandoned = 1;
          break;
        end
        cycles++;
        if (cycles > limit + 40) begin
          fail($sformatf("apb access to %04h not answered in %0d cycles", addr, cycles));
          report();
        end
      end
    end
    if (!abandoned) begin
      rdata = apb_rdata;
      error = apb_slverr === 1'b1;
      if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1) fail($sformatf("apb_slverr unknown at %04h", addr));
      if (cycles > limit) fail($sformatf("apb access to %04h took %0d cycles", addr, cycles));
      if (cycles > apb_cycles_max) apb_cycles_max = cycles;
      if (error && rdata !== 32'd0) fail($sformatf("apb_rdata %08h with slverr at %04h", rdata, addr));
      if (!write && !error && !request.allow_x && ^rdata === 1'bx) fail($sformatf("apb_rdata unknown at %04h", addr));
      if (write && !error && request.shadow) write_shadows(addr, request.wdata, request.strb);
      @(negedge apb_clk);
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_strb = 4'h0;
    apb_busy = 0;
    request.rdata = rdata;
    request.error = error;
    request.abandoned = abandoned;
  endtask

  initial begin
    forever begin
      apb_request request;
      if (apb_queue.size() == 0) @(apb_posted);
      request = apb_queue.pop_front();
      apb_drive(request);
      apb_finished = request.id;
      ->apb_done;
    end
  end

  function automatic void write_shadows(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    if (!strb[0]) return;
    case (addr & 16'hfffc)
      ADDR_IRQ_ENABLE: begin
        irq_enable_shadow = data[0];
        irq_enable_age = 0;
      end
      ADDR_TH_FACTOR: th_shadow = int'(data[7:0]);
      default: ;
    endcase
  endfunction

  // FE_GAIN accesses as the slave samples them
  always @(posedge apb_clk) begin
    bit gain_address;
    gain_address = (apb_addr & 16'hfffc) == ADDR_FE_GAIN;
    apb_period_seen = $realtime - apb_edge_time;
    apb_edge_time = $realtime;
    if (apb_rst_n !== 1'b1) begin
      if (gain_writing) gain_abandoned = 1;
      gain_writing = 0;
      gain_reading = 0;
    end else if (apb_sel === 1'b1 && apb_enable !== 1'b1) begin
      if (gain_address && apb_write === 1'b1 && apb_strb[0] === 1'b1) begin
        gain_values.push_back(int'(apb_wdata[5:0]));
        gain_writing = 1;
        gain_moving = 1;
        gain_setup_edge = edge_count;
        gain_setup_time = $realtime;
        gain_write_resets = main_resets;
      end else if (gain_address && apb_write === 1'b0) begin
        gain_reading = 1;
        gain_seen = '0;
        if (!$isunknown(gain_port)) gain_seen[gain_port] = 1'b1;
      end
    end else if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1) begin
      if (gain_writing && main_resets == gain_write_resets) begin
        if (apb_slverr === 1'b1) begin
          void'(gain_values.pop_back());
          gain_moving = 0;
        end else begin
          gain_settle = edge_count + 2;
          gain_done_t = t_now;
          gain_done_time = $realtime;
        end
      end
      if (gain_reading && apb_slverr === 1'b0 && !gain_seen[apb_rdata[5:0]])
        fail($sformatf("FE_GAIN reads %0d, not a gain that fe_gain had during the read", apb_rdata[5:0]));
      // a main-domain access waits for an abandoned write, which cannot land after it
      if (gain_abandoned && apb_addr >= 16'h0100 && !gain_writing) begin
        gain_abandoned = 0;
        if (gain_settle == 0) gain_moving = 0;
      end
      gain_writing = 0;
      gain_reading = 0;
    end
  end

  // test requests as the slave samples them
  int mbist_requests = 0;
  longint mbist_setup_t = -1;

  always @(posedge apb_clk)
    if (apb_rst_n === 1'b1 && apb_sel === 1'b1 && apb_enable !== 1'b1 && apb_write === 1'b1
        && (apb_addr & 16'hfffc) == ADDR_MBIST_CTRL && apb_strb[0] === 1'b1 && apb_wdata[0] === 1'b1) begin
      mbist_requests++;
      mbist_setup_t = t_now;
    end

  // setup phases the slave samples
  longint setup_edge = -1;
  realtime setup_after_edge = 0;
  logic setup_rst_n = 1'b0;

  always @(posedge apb_clk)
    if (apb_rst_n === 1'b1 && apb_sel === 1'b1 && apb_enable !== 1'b1) begin
      setup_edge = edge_count;
      setup_after_edge = $realtime - edge_time;
      setup_rst_n = rst_n;
    end

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    bit error, abandoned;
    apb_access(0, addr, '0, 4'h0, data, error, abandoned);
    if (abandoned) fail($sformatf("read of %04h abandoned", addr));
    else if (error) fail($sformatf("read of %04h ended with slverr", addr));
  endtask

  task automatic apb_read_any(input logic [15:0] addr, output logic [31:0] data);
    bit error, abandoned;
    apb_access(0, addr, '0, 4'h0, data, error, abandoned, 24, 0, 1);
    if (abandoned) fail($sformatf("read of %04h abandoned", addr));
    else if (error) fail($sformatf("read of %04h ended with slverr", addr));
  endtask

  task automatic apb_store(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                           input bit at_edge = 0);
    bit error, abandoned;
    logic [31:0] unused;
    apb_access(1, addr, data, strb, unused, error, abandoned, 24, at_edge, 0, 1);
    if (abandoned) fail($sformatf("write of %04h abandoned", addr));
    else if (error) fail($sformatf("write of %04h ended with slverr", addr));
  endtask

  task automatic expect_slverr(input bit write, input logic [15:0] addr, input logic [31:0] data = 32'hffffffff);
    bit error, abandoned;
    logic [31:0] rdata;
    apb_access(write, addr, data, 4'hf, rdata, error, abandoned);
    if (abandoned) fail($sformatf("access to %04h abandoned", addr));
    else if (!error) fail($sformatf("%s of %04h ended without slverr", write ? "write" : "read", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                             input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  // read with no idle cycle after the previous access
  task automatic expect_read_next(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                                  input string name);
    logic [31:0] data;
    bit error, abandoned;
    apb_access(0, addr, '0, 4'h0, data, error, abandoned, 24, 1);
    if (error || abandoned) fail($sformatf("%s read back to back ended with slverr", name));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read back to back gives %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic check_time_register();
    logic [31:0] data;
    longint t_before = t_now;
    apb_read(ADDR_TIME, data);
    if (longint'(data) < t_before || longint'(data) > t_now)
      fail($sformatf("TIME reads %0d, outside T %0d to %0d of the access", data, t_before, t_now));
  endtask

  // apb-side checks at every falling edge of apb_clk
  always @(negedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2) begin
        if (apb_ready !== 1'b0) fail("apb_ready high in apb reset");
        if (apb_slverr !== 1'b0) fail("apb_slverr high in apb reset");
        if (irq !== 1'b0) fail("irq high in apb reset");
      end
      irq_enable_shadow = 0;
    end else begin
      apb_reset_edges = 0;
    end
    if (irq_enable_age < 100) irq_enable_age++;
    if (main_resets > 0 && apb_rst_n === 1'b1 && !irq_enable_shadow && irq_enable_age > 2 && irq !== 1'b0)
      fail("irq high while IRQ_ENABLE is clear");
    if (irq === 1'b1 && !irq_seen && apb_idle_cycles >= 4) quiet_irq_rises++;
    irq_seen = irq === 1'b1;
    apb_idle_cycles = apb_sel === 1'b1 ? 0 : apb_idle_cycles + 1;
  end

  // results reader
  bit reader_on = 0;
  int results_read = 0;
  int empty_batches = 0;

  task automatic check_cir_lags(estimate e, int lags[$]);
    logic [31:0] data_i, data_q;
    foreach (lags[k]) begin
      int lag = lags[k];
      logic [15:0] addr = ADDR_CIR + 16'(e.cir_slot * 16'h800) + 16'(8 * lag);
      apb_read(addr, data_i);
      apb_read(addr + 16'd4, data_q);
      if (data_i !== 32'(e.model.cir_i[lag]) || data_q !== 32'(e.model.cir_q[lag]))
        fail($sformatf("CIR slot %0d lag %0d of anchor %0d: expected %0d %0d, seen %0d %0d", e.cir_slot, lag,
                       e.anchor, e.model.cir_i[lag], e.model.cir_q[lag], $signed(data_i), $signed(data_q)));
    end
  endtask

  function automatic void add_lag(ref int lags[$], input int lag);
    if (lag < 0 || lag >= LAGS) return;
    foreach (lags[k]) if (lags[k] == lag) return;
    lags.push_back(lag);
  endfunction

  task automatic cir_after_batch(estimate e);
    logic [31:0] status;
    int lags[$];
    apb_read(ADDR_CIR_STATUS, status);
    if (status[2] !== 1'b1) fail("CIR_STATUS shows no complete CIR after a result");
    e.cir_slot = int'(status[1:0]);
    slot_owner[e.cir_slot] = e;
    if (!e.check_cir) return;
    for (int lag = e.model.peak - 2; lag <= e.model.peak + 2; lag++) add_lag(lags, lag);
    add_lag(lags, e.model.first_path - 1);
    add_lag(lags, e.model.first_path);
    add_lag(lags, 0);
    add_lag(lags, 63);
    add_lag(lags, 64);
    add_lag(lags, 191);
    add_lag(lags, $urandom_range(0, 191));
    check_cir_lags(e, lags);
  endtask

  task automatic read_batch(int limit = 256);
    logic [31:0] data, first, low, high;
    logic [63:0] words[$];
    bit error, abandoned;
    int count;
    estimate newest = null;
    longint rise = irq_rise_t;
    apb_access(0, ADDR_RES_COUNT, '0, 4'h0, data, error, abandoned);
    if (error || abandoned) return;
    count = int'(data[8:0]);
    if (count == 0) begin
      if (++empty_batches > 8) fail("irq high with no unread result");
      return;
    end
    empty_batches = 0;
    if (count > 256) fail($sformatf("RES_COUNT reads %0d", count));
    if (count > limit) count = limit;
    apb_access(0, ADDR_RES_READ, '0, 4'h0, first, error, abandoned);
    if (error || abandoned) return;
    for (int k = 0; k < count; k++) begin
      logic [15:0] addr = ADDR_RESULTS + 16'(8 * ((int'(first[8:0]) + k) % 256));
      apb_access(0, addr, '0, 4'h0, low, error, abandoned);
      if (error || abandoned) return;
      apb_access(0, addr + 16'd4, '0, 4'h0, high, error, abandoned);
      if (error || abandoned) return;
      words.push_back({high, low});
    end
    apb_access(1, ADDR_RES_POP, 32'(count), 4'hf, data, error, abandoned);
    if (error || abandoned) return;
    results_read += count;
    foreach (words[k]) begin
      estimate e = match_result(words[k], k == 0 ? rise : -1);
      if (e != null && e.outcome <= 1) newest = e;
    end
    if (newest != null && newest.model != null) cir_after_batch(newest);
    repeat (5) @(negedge apb_clk);
    if (irq === 1'b1) begin
      apb_access(0, ADDR_RES_COUNT, '0, 4'h0, data, error, abandoned);
      if (!error && !abandoned && data[8:0] == 0) fail("irq still high after the ring was emptied");
    end
  endtask

  bit reader_busy = 0;

  initial begin
    forever begin
      @(negedge apb_clk);
      if (reader_on && irq === 1'b1 && apb_rst_n === 1'b1) begin
        reader_busy = 1;
        read_batch();
        reader_busy = 0;
      end
    end
  end

  // test steps
  function automatic longint last_of(longint t_start, int sample);
    return t_start + (sample + WINDOW_SAMPLES - 1) / 6;
  endfunction

  function automatic nb_request plan(int anchor, int code, int freq, int phase, int sample, longint t_start,
                                     int allow = ALLOW_SERVED, bit check_cir = 0);
    nb_request request = new;
    request.anchor = anchor;
    request.code = code;
    request.freq = freq;
    request.phase = phase;
    request.sample = sample;
    request.t_start = t_start;
    request.allow = allow;
    request.check_cir = check_cir;
    return request;
  endfunction

  function automatic nb_request send(int anchor, int code, int freq, int phase, int sample, longint t_start,
                                     int allow = ALLOW_SERVED, bit check_cir = 0);
    nb_request request = plan(anchor, code, freq, phase, sample, t_start, allow, check_cir);
    nb_queue.push_back(request);
    return request;
  endfunction

  function automatic nb_request send_delay(int anchor, int code, int sample, int delay, int allow);
    nb_request request = send(anchor, code, 0, 0, sample, -1, allow);
    request.delay = delay;
    return request;
  endfunction

  function automatic burst signal(nb_request request, int lag, real amplitude, int profile);
    return add_preamble(request.code, 6 * request.t_start + request.sample, request.freq, request.phase, lag,
                        amplitude, profile);
  endfunction

  function automatic void interferer(nb_request request, int code, real amplitude);
    void'(add_preamble(code, 6 * request.t_start + request.sample, $urandom_range(0, 6000) - 3000,
                       $urandom_range(0, 2047), $urandom_range(0, 191), amplitude, 0));
  endfunction

  task automatic wait_accepted(nb_request request);
    longint limit = t_now + 4000;
    while (request.accepted == null && t_now < limit) @(tick);
    if (request.accepted == null) fail($sformatf("estimate for anchor %0d never accepted", request.anchor));
  endtask

  task automatic wait_resolved(nb_request request, longint limit);
    wait_accepted(request);
    while (request.accepted != null && !request.accepted.resolved && t_now < limit) @(tick);
    if (request.accepted != null && !request.accepted.resolved)
      fail($sformatf("no result for anchor %0d by T=%0d", request.anchor, limit));
  endtask

  task automatic wait_main_ready();
    logic [31:0] data;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[1] !== 1'b0 && polls < 40);
    if (data[1] !== 1'b0) fail("STATUS.MAIN_RESET stays set after the reset");
  endtask

  // wait for STATUS.MAIN_RESET to rise, within eight reads, and then to fall. right after a short reset the flag
  // can still read low, because the apb side has not yet seen the reset.
  task automatic settle_main_reset();
    logic [31:0] data;
    int polls = 0;
    wait (rst_n === 1'b1);
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 8);
    wait_main_ready();
  endtask

  task automatic power_on();
    main_reset_hold = 1;
    apb_rst_n = 0;
    wait_edges(16);
    @(negedge apb_clk);
    apb_rst_n = 1;
    main_reset_hold = 0;
    wait_t(0);
    if (run_turn > 0) settle_main_reset();
    else wait_main_ready();
  endtask

  task automatic configure(int th_factor, int gain);
    apb_store(ADDR_IRQ_ENABLE, 32'd1);
    apb_store(ADDR_TH_FACTOR, 32'(th_factor));
    apb_store(ADDR_FE_GAIN, 32'(gain));
  endtask

  task automatic reader_idle();
    int waited = 0;
    while ((irq === 1'b1 && reader_on) || reader_busy || apb_busy || apb_queue.size() > 0 || waited < 8) begin
      @(negedge apb_clk);
      waited++;
      if (waited > 20000) begin
        fail("results reader does not settle");
        break;
      end
    end
  endtask

  task automatic finish_test(longint timeout);
    logic [31:0] write_count, read_count;
    longint limit = t_now + timeout;
    reader_on = 1;
    while ((nb_queue.size() > 0 || nb_current != null) && t_now < limit) @(tick);
    limit = t_now + timeout;
    while (results_outstanding() && t_now < limit) @(tick);
    reader_idle();
    reader_on = 0;
    foreach (estimates[k])
      if (!estimates[k].resolved && !(estimates[k].allow & ALLOW_NONE))
        fail($sformatf("no result for estimate %0d (anchor %0d, T_start %0d)", estimates[k].id,
                       estimates[k].anchor, estimates[k].t_start));
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'd0, "RES_COUNT at the end");
    expect_read(ADDR_NB_DROPS, 32'hff, 32'(drops_expected), "NB_DROPS");
    expect_read(ADDR_RES_LOST, 32'hff, 32'(lost_expected), "RES_LOST");
    apb_read(ADDR_RES_WRITE, write_count);
    apb_read(ADDR_RES_READ, read_count);
    if (write_count[8:0] !== read_count[8:0])
      fail($sformatf("RES_WRITE %0d and RES_READ %0d differ with the ring empty", write_count[8:0],
                     read_count[8:0]));
  endtask

  function automatic void report();
    int served = 0, missed = 0;
    foreach (estimates[k]) begin
      if (estimates[k].outcome == 0 || estimates[k].outcome == 1) served++;
      if (estimates[k].outcome == 2 || estimates[k].outcome == 3) missed++;
    end
    $display("SUMMARY test %s: %0d estimates, %0d windows checked, %0d late or overlap, %0d results read, T=%0d",
             test_name, estimates.size(), served, missed, results_read, t_now);
    $display("SUMMARY longest apb access %0d cycles, %0d irq rises with the bus quiet, %0d nb stall cycles",
             apb_cycles_max, quiet_irq_rises, nb_stalls);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endfunction

  // sustained back-to-back windows
  task automatic test_workload();
    int anchors [10] = '{0, 13, 63, 7, 32, 0, 21, 45, 13, 60};
    int codes [10] = '{0, 5, 15, 3, 9, 12, 1, 7, 10, 14};
    int spacing [10] = '{0, 0, 1, 3, 0, 17, 0, 2, 0, 0};
    longint starts [10];
    nb_request requests [10];
    logic [31:0] status;
    longint t_before;

    power_on();
    configure(16, 21);
    air_on = 1;
    reader_on = 1;

    starts[0] = 700;
    for (int k = 1; k < 10; k++) starts[k] = last_of(starts[k-1], (k - 1) % 6) + 1 + spacing[k];

    // the second window is offered before the first, both pending together
    for (int k = 0; k < 10; k++) begin
      requests[k] = plan(anchors[k], codes[k], $urandom_range(0, 6000) - 3000, $urandom_range(0, 2047), k % 6,
                         starts[k], ALLOW_SERVED, k % 3 == 1);
    end
    nb_queue.push_back(requests[1]);
    nb_queue.push_back(requests[0]);
    for (int k = 0; k < 10; k++) begin
      void'(signal(requests[k], $urandom_range(40, 150), 9.0 + $urandom_range(0, 5), k % 5));
      if (k % 2 == 1) interferer(requests[k], codes[(k + 5) % 10], 4.0);
    end

    for (int k = 0; k < 10; k++) begin
      wait_t(starts[k] + 100);
      if (k + 2 < 10) nb_queue.push_back(requests[k+2]);
      if (k == 3) begin
        wait_t(last_of(starts[k], k % 6) + 20);
        t_before = t_now;
        apb_read(ADDR_CIR_STATUS, status);
        if (t_now - t_before < 150 && status[3] !== 1'b1)
          fail("CIR_STATUS shows no correlation running just after a window");
      end
      if (k == 5) check_time_register();
    end

    finish_test(6000);
    if (correlation_cycles == 0) fail("no correlation time measured");
    $display("FIGURE correlation_cycles %0d", correlation_cycles);
  endtask

  // register map, then a quiet stretch
  task automatic test_idle();
    logic [15:0] read_only [11] = '{ADDR_ID, ADDR_STATUS, ADDR_TIME, ADDR_PENDING_LO, ADDR_PENDING_HI, ADDR_NB_DROPS,
                                    ADDR_CIR_STATUS, ADDR_RES_WRITE, ADDR_RES_READ, ADDR_RES_COUNT, ADDR_RES_LOST};
    logic [15:0] unmapped [12] = '{16'h000c, 16'h0010, 16'h00fc, 16'h013c, 16'h0200, 16'h0ffc, 16'h1800, 16'h1ffc,
                                   16'h4400, 16'h4ffc, 16'h8000, 16'hfffc};
    logic [15:0] memories [7] = '{16'h1000, 16'h17fc, 16'h2000, 16'h25f8, 16'h3ffc, 16'h4000, 16'h43fc};
    logic [15:0] beyond_cir [4] = '{16'h2600, 16'h27fc, 16'h2e00, 16'h3ff8};
    logic [31:0] data;
    longint idle_start, idle_end;

    power_on();
    expect_read(ADDR_ID, 32'hffffffff, 32'h52584242, "ID");
    expect_read(16'h0003, 32'hffffffff, 32'h52584242, "ID at 0003");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after reset");
    expect_read(ADDR_STATUS, 32'h3, 32'h0, "STATUS after reset");
    expect_read(ADDR_PENDING_LO, 32'hffffffff, 32'h0, "PENDING_LO after reset");
    expect_read(ADDR_PENDING_HI, 32'hffffffff, 32'h0, "PENDING_HI after reset");
    expect_read(ADDR_NB_DROPS, 32'hff, 32'h0, "NB_DROPS after reset");
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'h0, "FE_GAIN after reset");
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'd16, "TH_FACTOR after reset");
    expect_read(ADDR_CIR_STATUS, 32'hc, 32'h0, "CIR_STATUS after reset");
    expect_read(ADDR_RES_WRITE, 32'h1ff, 32'h0, "RES_WRITE after reset");
    expect_read(ADDR_RES_READ, 32'h1ff, 32'h0, "RES_READ after reset");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'h0, "RES_COUNT after reset");
    expect_read(ADDR_RES_POP, 32'hffffffff, 32'h0, "RES_POP");
    expect_read(ADDR_RES_LOST, 32'hff, 32'h0, "RES_LOST after reset");
    check_time_register();

    // byte strobes
    apb_store(ADDR_IRQ_ENABLE, 32'hfffffffe);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE");
    apb_store(ADDR_IRQ_ENABLE, 32'h1, 4'b1110);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after a write without byte 0");
    apb_store(ADDR_IRQ_ENABLE, 32'h1, 4'b0001);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE");
    apb_store(ADDR_FE_GAIN, 32'hffffffea);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'h2a, "FE_GAIN");
    apb_store(ADDR_FE_GAIN, 32'h15, 4'b0000);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'h2a, "FE_GAIN after a write without strobes");
    apb_store(ADDR_TH_FACTOR, 32'h00005a00, 4'b0010);
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'd16, "TH_FACTOR after a write without byte 0");
    apb_store(ADDR_TH_FACTOR, 32'h12345620, 4'b0001);
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'h20, "TH_FACTOR");
    apb_store(ADDR_RES_POP, 32'd3);
    expect_read(ADDR_RES_READ, 32'h1ff, 32'h0, "RES_READ after a pop of an empty ring");

    // accesses back to back, the write data changing as each access ends
    apb_store(ADDR_FE_GAIN, 32'hffffff15);
    expect_read_next(ADDR_FE_GAIN, 32'h3f, 32'h15, "FE_GAIN");
    apb_store(ADDR_TH_FACTOR, 32'h5a5a5a3c, 4'hf, 1);
    apb_store(ADDR_IRQ_ENABLE, 32'h0, 4'hf, 1);
    expect_read_next(ADDR_TH_FACTOR, 32'hff, 32'h3c, "TH_FACTOR");
    apb_store(ADDR_FE_GAIN, 32'h0000002a, 4'hf, 1);
    apb_store(ADDR_TH_FACTOR, 32'hffffff20, 4'hf, 1);
    apb_store(ADDR_IRQ_ENABLE, 32'h1, 4'hf, 1);
    expect_read_next(ADDR_FE_GAIN, 32'h3f, 32'h2a, "FE_GAIN");
    expect_read_next(ADDR_TH_FACTOR, 32'hff, 32'h20, "TH_FACTOR");

    // accesses that end with slverr
    foreach (read_only[k]) expect_slverr(1, read_only[k]);
    foreach (memories[k]) expect_slverr(1, memories[k]);
    foreach (beyond_cir[k]) expect_slverr(0, beyond_cir[k]);
    foreach (unmapped[k]) begin
      expect_slverr(0, unmapped[k]);
      expect_slverr(1, unmapped[k]);
    end
    apb_read_any(16'h3df8, data);
    apb_read_any(16'h3dfc, data);
    apb_read_any(16'h17f8, data);
    apb_read_any(16'h43fc, data);
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'h20, "TH_FACTOR after refused accesses");
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'h2a, "FE_GAIN after refused accesses");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE after refused accesses");
    reader_on = 1;

    // quiet stretch: no window, no access, adc idle
    wait_edges(100);
    idle_start = $time;
    wait_edges(4000);
    idle_end = $time;
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", idle_end);
    if (irq !== 1'b0) fail("irq high after the idle stretch");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'h0, "RES_COUNT after the idle stretch");
    expect_read(ADDR_CIR_STATUS, 32'hc, 32'h0, "CIR_STATUS after the idle stretch");
    check_time_register();

    // self-test registers, after the stretch so that its times stay those of earlier releases
    expect_read(ADDR_MBIST_CTRL, 32'hffffffff, 32'h0, "MBIST_CTRL");
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'h0, "MBIST_STATUS after reset");
    expect_read(ADDR_MBIST_FAIL, 32'hffffffff, 32'h0, "MBIST_FAIL after reset");
    expect_slverr(1, ADDR_MBIST_STATUS);
    expect_slverr(1, ADDR_MBIST_FAIL);
    finish_test(100);
  endtask

  // rst_n alone, in mid-traffic and with the bus quiet
  task automatic test_reset_main();
    nb_request first, second, third, fourth, after, at_one;
    logic [31:0] data, low, high;
    bit error, abandoned;
    int setups;

    power_on();
    configure(20, 5);
    air_on = 1;
    reader_on = 1;

    first = send(1, 2, 800, 300, 1, 700);
    second = send(3, 6, -1500, 1200, 4, last_of(700, 1) + 1);
    third = send(7, 10, 0, 0, 0, last_of(second.t_start, 4) + 1);
    fourth = send(9, 13, 40, 5, 2, 7000);
    void'(signal(first, 90, 11.0, 1));
    void'(signal(second, 60, 11.0, 0));
    wait_t(600);
    expect_read(ADDR_PENDING_LO, 32'h00000288, 32'h00000288, "PENDING_LO with four estimates");

    // leave the first result unread, then reset during the next fold and a waiting access
    wait_t(last_of(first.t_start, first.sample) - 10);
    reader_on = 0;
    wait_t(second.t_start + 1500);
    if (irq !== 1'b1) note("first result not yet in the ring when rst_n falls");
    setups = apb_setups;
    fork
      begin
        apb_access(0, ADDR_TH_FACTOR, '0, 4'h0, data, error, abandoned);
        if (abandoned) fail("access waiting at the main reset was abandoned");
        else if (!error && data[7:0] !== 8'd20) fail($sformatf("access waiting at the main reset read %08h", data));
        else if (!error) note("access waiting at the main reset was answered before the reset");
      end
    join_none
    wait (apb_setups > setups);
    @(tick);
    main_reset_hold = 1;
    after = send(12, 4, 0, 0, 0, -1, ALLOW_SERVED);
    after.offer_in_reset = 1;
    after.delay = 1000;
    wait_edges(20);
    reader_idle();
    expect_read(ADDR_STATUS, 32'h2, 32'h2, "STATUS.MAIN_RESET in reset");
    expect_slverr(0, ADDR_TH_FACTOR);
    expect_slverr(1, ADDR_FE_GAIN, 32'h11);
    expect_slverr(0, ADDR_TIME);
    expect_slverr(0, ADDR_RESULTS);
    if (irq !== 1'b0) fail("irq high in main reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE in main reset");
    wait_edges(30);
    main_reset_hold = 0;

    // the word offered in reset is taken at T = 1 and dropped
    wait_t(2);
    if (after.accepted != null) fail("word offered in reset was not dropped");
    wait_main_ready();
    check_time_register();
    expect_read(ADDR_RES_WRITE, 32'h1ff, 32'h0, "RES_WRITE after main reset");
    expect_read(ADDR_RES_READ, 32'h1ff, 32'h0, "RES_READ after main reset");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'h0, "RES_COUNT after main reset");
    expect_read(ADDR_RES_LOST, 32'hff, 32'h0, "RES_LOST after main reset");
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'h0, "FE_GAIN after main reset");
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'd16, "TH_FACTOR after main reset");
    expect_read(ADDR_PENDING_LO, 32'hffffffff, 32'h0, "PENDING_LO after main reset");
    expect_read(ADDR_PENDING_HI, 32'hffffffff, 32'h0, "PENDING_HI after main reset");
    expect_read(ADDR_CIR_STATUS, 32'hc, 32'h0, "CIR_STATUS after main reset");
    expect_read(ADDR_NB_DROPS, 32'hff, 32'd1, "NB_DROPS after a word offered in reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE after main reset");
    expect_read(ADDR_STATUS, 32'h1, 32'h0, "STATUS.0 after main reset");
    if (irq !== 1'b0) fail("irq high with the ring emptied by main reset");

    // a new estimate works; the ones pending before the reset never open a window
    reader_on = 1;
    first = send(20, 8, 2500, 2047, 3, 2000, ALLOW_SERVED, 1);
    void'(signal(first, 100, 12.0, 2));
    wait_t(2100);
    second = send(22, 1, -600, 90, 0, 7600);
    void'(signal(second, 77, 12.0, 4));

    // short reset during the correlation, with the bus quiet, and a word offered at T = 1
    wait_t(last_of(7600, 0) - 100);
    reader_idle();
    reader_on = 0;
    wait_t(last_of(7600, 0) + 150);
    main_reset_hold = 1;
    wait_edges(4);
    main_reset_hold = 0;
    at_one = send(21, 11, -900, 640, 2, 1201, ALLOW_SERVED, 1);
    at_one.offer_at = 1;
    void'(signal(at_one, 50, 12.0, 1));
    apb_access(0, ADDR_TIME, '0, 4'h0, data, error, abandoned);
    if (abandoned) fail("TIME read after the short reset abandoned");
    else if (!error && (!timed || longint'(data) > t_now))
      fail($sformatf("TIME read after the short reset gives %0d at T=%0d", data, t_now));
    wait_main_ready();
    check_time_register();
    wait_accepted(at_one);
    if (at_one.accepted != null && at_one.accepted.t_offer != 1) fail("word offered at T = 1 not timed from T = 1");
    if (at_one.accepted != null && at_one.accepted.t_accept != 1) fail("word offered at T = 1 not taken at T = 1");
    wait_edges(20);
    apb_read(ADDR_CONTEXT + 16'(16 * 21), low);
    apb_read(ADDR_CONTEXT + 16'(16 * 21) + 16'd4, high);
    if ({high, low} !== context_word[21]) fail($sformatf("context word A of anchor 21 is %08h%08h", high, low));
    apb_read(ADDR_CONTEXT + 16'(16 * 21) + 16'd8, low);
    apb_read(ADDR_CONTEXT + 16'(16 * 21) + 16'd12, high);
    if (low !== 32'd1201 || high !== 32'd2) fail($sformatf("context word B of anchor 21 is %08h%08h", high, low));
    expect_read(ADDR_NB_DROPS, 32'hff, 32'd0, "NB_DROPS after the short reset");
    expect_read(ADDR_CIR_STATUS, 32'hc, 32'h0, "CIR_STATUS after a reset during correlation");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'h0, "RES_COUNT after the short reset");
    finish_test(7000);
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(negedge apb_clk);
    apb_rst_n = 0;
    repeat (cycles) @(negedge apb_clk);
  endtask

  // apb_rst_n alone, in mid-traffic
  task automatic test_reset_apb();
    nb_request first, second, third;
    logic [31:0] data;
    bit error, abandoned;
    int setups;
    longint limit;

    power_on();
    configure(24, 9);
    air_on = 1;
    reader_on = 1;

    first = send(2, 1, 1300, 10, 0, 700, ALLOW_SERVED, 1);
    second = send(40, 13, -2900, 1500, 3, last_of(700, 0) + 1);
    void'(signal(first, 64, 12.0, 1));
    void'(signal(second, 130, 10.0, 2));
    interferer(second, 6, 5.0);

    // reset during a waiting main-domain read, then an access at the first edge after it
    wait_t(first.t_start + 1200);
    third = send(41, 9, 333, 777, 5, last_of(second.t_start, 3) + 3, ALLOW_SERVED, 1);
    void'(signal(third, 75, 12.0, 0));
    reader_idle();
    reader_on = 0;
    setups = apb_setups;
    fork
      begin
        apb_access(0, ADDR_TH_FACTOR, '0, 4'h0, data, error, abandoned);
        if (!abandoned) note("read waiting at the apb reset was answered first");
      end
    join_none
    wait (apb_setups > setups);
    apb_reset_pulse(3);
    apb_rst_n = 1;
    apb_access(0, ADDR_TH_FACTOR, '0, 4'h0, data, error, abandoned, 48, 1);
    if (abandoned || error || data[7:0] !== 8'd24)
      fail($sformatf("read at the first edge after apb reset: slverr %0d, data %08h", error, data));
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after apb reset");
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd9, "FE_GAIN after apb reset");
    check_time_register();

    // results go on with irq disabled
    limit = last_of(first.t_start, first.sample) + 3200;
    do apb_read(ADDR_STATUS, data); while (data[0] !== 1'b1 && t_now < limit);
    if (data[0] !== 1'b1) fail("no result of the first window with irq disabled");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    reader_on = 1;
    apb_store(ADDR_IRQ_ENABLE, 32'd1);
    wait_resolved(first, last_of(first.t_start, first.sample) + 4000);

    // reset with the bus quiet and irq high
    wait_t(last_of(second.t_start, second.sample) - 10);
    reader_on = 0;
    limit = last_of(second.t_start, second.sample) + 3200;
    while (irq !== 1'b1 && t_now < limit) @(tick);
    if (irq !== 1'b1) fail("irq never rose for the second window");
    apb_reset_pulse(2);
    apb_rst_n = 1;
    repeat (2) @(negedge apb_clk);
    if (irq !== 1'b0) fail("irq high after apb reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after the second apb reset");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'h1, "RES_COUNT kept through apb reset");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS.0 with a result unread");
    reader_on = 1;
    apb_store(ADDR_IRQ_ENABLE, 32'd1);
    wait_resolved(second, t_now + 3000);

    // reset during a waiting write
    reader_idle();
    reader_on = 0;
    setups = apb_setups;
    fork
      begin
        apb_access(1, ADDR_FE_GAIN, 32'h33, 4'hf, data, error, abandoned);
        if (!abandoned) note("write waiting at the apb reset was answered first");
      end
    join_none
    wait (apb_setups > setups);
    apb_reset_pulse(2);
    apb_rst_n = 1;
    apb_access(0, ADDR_FE_GAIN, '0, 4'h0, data, error, abandoned, 48, 1);
    if (abandoned || error || (data[5:0] !== 6'h33 && data[5:0] !== 6'd9))
      fail($sformatf("FE_GAIN after a write cut by apb reset: slverr %0d, data %08h", error, data));
    apb_store(ADDR_IRQ_ENABLE, 32'd1);
    reader_on = 1;
    check_time_register();
    finish_test(7000);
  endtask

  // reads of every CIR slot and of the next result entry while a CIR and its result are written
  task automatic hammer(nb_request request);
    estimate window;
    estimate owners [4];
    int read_slot[$], read_lag[$], read_order[$];
    logic [31:0] read_value[$];
    logic [31:0] status, data, first_write, write_count, low, high;
    int old_newest, new_slot = -1, complete_order = -1, order = 0;
    longint limit;

    wait_accepted(request);
    window = request.accepted;
    if (window == null) return;
    wait_t(window.t_last - 300);
    reader_idle();
    foreach (owners[k]) owners[k] = slot_owner[k];
    apb_read(ADDR_CIR_STATUS, status);
    old_newest = status[2] ? int'(status[1:0]) : -1;
    apb_read(ADDR_RES_WRITE, first_write);
    wait_t(window.t_last + 4);
    limit = window.t_last + 6000;
    while (!window.resolved && t_now < limit) begin
      for (int slot = 0; slot < 4; slot++) begin
        int lag = $urandom_range(0, 191);
        apb_read_any(ADDR_CIR + 16'(slot * 16'h800) + 16'(8 * lag), data);
        read_slot.push_back(slot);
        read_lag.push_back(lag);
        read_order.push_back(order++);
        read_value.push_back(data);
      end
      apb_read(ADDR_CIR_STATUS, status);
      if (new_slot < 0 && status[2] === 1'b1 && int'(status[1:0]) != old_newest) begin
        new_slot = int'(status[1:0]);
        complete_order = order;
      end
      apb_read_any(ADDR_RESULTS + 16'(8 * first_write[7:0]), data);
      apb_read(ADDR_RES_COUNT, data);
    end
    if (!window.resolved || window.model == null) begin
      fail("no result during the CIR reads");
      return;
    end
    while (window.cir_slot < 0 && t_now < limit) @(tick);
    if (new_slot < 0) new_slot = window.cir_slot;
    if (new_slot != window.cir_slot)
      fail($sformatf("CIR_STATUS gave slot %0d during the reads, %0d after the result", new_slot, window.cir_slot));
    foreach (read_slot[k]) begin
      int slot = read_slot[k];
      int lag = read_lag[k];
      bit old_known = owners[slot] != null && owners[slot].model != null;
      logic [31:0] old_value = old_known ? 32'(owners[slot].model.cir_i[lag]) : 'x;
      logic [31:0] new_value = 32'(window.model.cir_i[lag]);
      if (slot != new_slot) begin
        if (old_known && read_value[k] !== old_value)
          fail($sformatf("CIR slot %0d lag %0d read %0d during a write of slot %0d, holds %0d", slot, lag,
                         $signed(read_value[k]), new_slot, $signed(old_value)));
      end else if (complete_order >= 0 && read_order[k] >= complete_order) begin
        if (read_value[k] !== new_value)
          fail($sformatf("CIR slot %0d lag %0d read %0d after completion, expected %0d", slot, lag,
                         $signed(read_value[k]), $signed(new_value)));
      end else if (old_known && read_value[k] !== old_value && read_value[k] !== new_value) begin
        fail($sformatf("CIR slot %0d lag %0d read %0d while written, neither old %0d nor new %0d", slot, lag,
                       $signed(read_value[k]), $signed(old_value), $signed(new_value)));
        foreach (estimates[j])
          if (estimates[j].model != null)
            for (int other = 0; other < LAGS; other++)
              if (32'(estimates[j].model.cir_i[other]) === read_value[k])
                note($sformatf("value %0d is lag %0d of estimate %0d", $signed(read_value[k]), other, j));
      end
    end
    $display("NOTE hammer: %0d CIR reads while slot %0d was written, %0d after completion", read_slot.size(),
             new_slot, complete_order < 0 ? 0 : order - complete_order);
    apb_read(ADDR_RES_WRITE, write_count);
    if (write_count[8:0] == first_write[8:0] + 9'd1) begin
      apb_read(ADDR_RESULTS + 16'(8 * first_write[7:0]), low);
      apb_read(ADDR_RESULTS + 16'(8 * first_write[7:0]) + 16'd4, high);
      if ({high, low} !== window.model.result)
        fail($sformatf("result entry %0d holds %08h%08h after its write", first_write[7:0], high, low));
    end
  endtask

  // estimates and accesses that meet
  task automatic test_collide();
    nb_request first, second, replaced, fourth, ten, eleven, twelve, thirteen, ten_overlap, ten_next, late_a,
               late_b, pop_a, pop_b, between;
    logic [31:0] data, low, high, write_before, count;
    longint start;

    power_on();
    configure(16, 3);
    air_on = 1;
    reader_on = 1;

    // an update while the scheduler is choosing, and one far ahead that replaces
    first = send(5, 2, 1500, 100, 1, 1000);
    replaced = send(6, 4, -700, 300, 0, 7000);
    void'(signal(first, 70, 11.0, 0));
    wait_t(200);
    expect_read(ADDR_PENDING_LO, 32'h60, 32'h60, "PENDING_LO with anchors 5 and 6");
    wait_t(first.t_start - 300);
    second = send(5, 9, -2500, 1900, 2, last_of(first.t_start, 1) + 1, ALLOW_SERVED, 1);
    void'(signal(second, 110, 12.0, 1));
    wait_t(3000);
    fourth = send(6, 11, 900, 50, 3, last_of(second.t_start, 2) + 1);
    void'(signal(fourth, 64, 10.0, 2));
    wait_accepted(fourth);
    wait_edges(50);
    apb_read(ADDR_CONTEXT + 16'(16 * 6), low);
    apb_read(ADDR_CONTEXT + 16'(16 * 6) + 16'd4, high);
    if ({high, low} !== context_word[6]) fail($sformatf("context word A of anchor 6 is %08h%08h", high, low));
    apb_read(ADDR_CONTEXT + 16'(16 * 6) + 16'd8, low);
    apb_read(ADDR_CONTEXT + 16'(16 * 6) + 16'd12, high);
    if (low !== 32'(fourth.t_start) || high !== 32'd3)
      fail($sformatf("context word B of anchor 6 is %08h%08h", high, low));

    // pending windows that overlap, equal starts, words back to back
    start = last_of(fourth.t_start, 3) + 1;
    wait_t(start - 2000);
    nb_random_gaps = 0;
    eleven = send(11, 3, 0, 0, 0, start + 1000, ALLOW_OVERLAP);
    ten = send(10, 7, 2222, 1000, 4, start, ALLOW_SERVED, 1);
    thirteen = send(13, 12, 100, 0, 5, last_of(start, 4) + 1, ALLOW_OVERLAP);
    twelve = send(12, 14, -1234, 2000, 5, last_of(start, 4) + 1);
    void'(signal(ten, 88, 12.0, 1));
    void'(signal(twelve, 140, 11.0, 0));
    interferer(twelve, 12, 6.0);
    wait_accepted(twelve);
    nb_random_gaps = 1;

    // updates for the anchor whose window is open
    wait_t(start + 600);
    ten_overlap = send(10, 7, 2222, 1000, 4, start + 1500, ALLOW_OVERLAP);
    wait_resolved(ten_overlap, start + 1300);
    ten_next = send(10, 1, -3000, 20, 1, last_of(twelve.t_start, 5) + 1, ALLOW_SERVED, 1);
    void'(signal(ten_next, 100, 12.0, 2));

    // late words and words with a sample phase of 6 or 7
    wait_t(twelve.t_start + 300);
    expect_read(ADDR_PENDING_LO, 32'h3400, 32'h0400, "PENDING_LO during the window of anchor 12");
    late_a = send_delay(20, 0, 0, 30, ALLOW_LATE);
    late_b = send_delay(21, 5, 3, 63, ALLOW_LATE);
    void'(send_delay(22, 0, 6, 1000, ALLOW_SERVED));
    void'(send_delay(23, 0, 7, 1000, ALLOW_SERVED));

    // reads that meet the CIR and result writes of the last window
    hammer(ten_next);

    // a pop while a result is written
    reader_idle();
    reader_on = 0;
    pop_a = send_delay(24, 2, 0, 30, ALLOW_LATE | ALLOW_NONE);
    wait_accepted(pop_a);
    wait_edges(300);
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'd1, "RES_COUNT with one late result");
    apb_read(ADDR_RES_WRITE, write_before);
    pop_b = send_delay(25, 3, 0, 30, ALLOW_LATE | ALLOW_NONE);
    wait_accepted(pop_b);
    wait_edges($urandom_range(0, 12));
    apb_store(ADDR_RES_POP, 32'd255);
    wait_edges(300);
    apb_read(ADDR_RES_WRITE, data);
    if (data[8:0] !== write_before[8:0] + 9'd1) fail($sformatf("RES_WRITE %0d after the pop, expected %0d", data[8:0],
                                                              write_before[8:0] + 9'd1));
    apb_read(ADDR_RES_COUNT, count);
    apb_read(ADDR_RES_READ, low);
    if (count[8:0] > 1) fail($sformatf("RES_COUNT %0d after a pop of 255", count[8:0]));
    if (low[8:0] + count[8:0] !== data[8:0]) fail("RES_READ + RES_COUNT differs from RES_WRITE");
    if (pop_a.accepted != null) resolve(pop_a.accepted, -4);
    if (count[8:0] == 0 && pop_b.accepted != null) begin
      note("the pop freed the result written with it");
      resolve(pop_b.accepted, -4);
    end
    reader_on = 1;

    // a word 200 cycles ahead, served or late
    between = send(26, 6, 0, 0, 0, t_now + 210, ALLOW_SERVED | ALLOW_LATE);
    void'(signal(between, 64, 12.0, 0));
    finish_test(7000);
    if (quiet_irq_rises == 0) fail("irq never rose with the bus quiet");
  endtask

  // carrier and phase extremes, gaps in adc_valid, an impulse
  task automatic test_offsets();
    nb_request fast_up, fast_down, gapped, impulse, far_path, noise_only;
    burst tail, far_burst;
    longint start;

    power_on();
    configure(16, 7);
    air_on = 1;
    reader_on = 1;

    fast_up = send(1, 3, 32767, 2047, 5, 700, ALLOW_SERVED, 1);
    fast_down = send(2, 8, -32768, 0, 0, last_of(700, 5) + 1);
    void'(signal(fast_up, 80, 12.0, 1));
    void'(signal(fast_down, 120, 10.0, 2));

    // zeros at the first edge, inside the first symbol, in the middle and at the last edge
    start = last_of(fast_down.t_start, 0) + 1;
    gapped = send(3, 15, 32767, 1024, 3, start);
    tail = signal(gapped, 70, 12.0, 0);
    tail.m_end = 6 * start + 3 + WINDOW_SAMPLES;
    add_gap(start, start);
    add_gap(start + 100, start + 104);
    add_gap(start + 1500, start + 1502);
    add_gap(last_of(start, 3), last_of(start, 3));

    // an impulse with nothing else on the air
    start = last_of(start, 3) + 1;
    impulse = send(4, 0, 0, 0, 2, start, ALLOW_SERVED, 1);
    add_impulse(6 * start + 2 + 37, 31, -32);
    add_quiet(6 * start - 600, 6 * start + 2 + WINDOW_SAMPLES + 600);

    // a clean preamble at lag 191, so that the crossing is at 190 and the first path and peak at 191;
    // the impulse before it leaves a first path with a non-zero frac, which must not carry over
    start = last_of(start, 2) + 1;
    far_path = send(6, 9, 0, 0, 4, start, ALLOW_SERVED, 1);
    far_burst = signal(far_path, 191, 12.0, 0);
    far_burst.m_begin = 6 * start + 4;
    far_burst.m_end = far_burst.m_begin + WINDOW_SAMPLES;
    add_quiet(6 * start, 6 * start + 4 + WINDOW_SAMPLES + 600);

    wait_t(700);
    start = last_of(start, 4) + 3000;
    noise_only = send(5, 11, -32768, 2047, 1, start);

    wait_resolved(impulse, last_of(impulse.t_start, 2) + 3000);
    apb_store(ADDR_TH_FACTOR, 32'd60);
    finish_test(10000);
    if (impulse.accepted != null && impulse.accepted.model != null && impulse.accepted.model.frac == 0)
      fail("the impulse window gives frac = 0 and leaves nothing for the window at lag 191 to carry over");
    if (far_path.accepted != null && far_path.accepted.model != null
        && (far_path.accepted.model.first_path != LAGS - 1 || far_path.accepted.model.peak != LAGS - 1))
      fail("the preamble at lag 191 does not put the first path and the peak at lag 191");
  endtask

  // a full result ring, saturated drop counter and counter wrap
  task automatic test_ring();
    nb_request request, lates[$];
    logic [31:0] data;
    int unresolved = 0;

    power_on();
    configure(0, 1);
    air_on = 1;
    reader_on = 1;
    request = send(30, 13, 1700, 900, 4, 700, ALLOW_SERVED, 1);
    void'(signal(request, 96, 12.0, 3));
    wait_resolved(request, last_of(700, 4) + 3200);
    reader_idle();
    reader_on = 0;

    // words with a sample phase of 7, back to back
    nb_random_gaps = 0;
    for (int k = 0; k < 260; k++) void'(send_delay(k % 64, 0, 7, 5000, ALLOW_SERVED));
    while (nb_queue.size() > 0 || nb_current != null) @(tick);
    nb_random_gaps = 1;
    wait_edges(20);
    expect_read(ADDR_NB_DROPS, 32'hff, 32'd255, "NB_DROPS after 260 drops");

    // 260 late words fill the ring and lose four
    for (int k = 0; k < 260; k++) begin
      lates.push_back(send_delay(k % 64, k % 16, k % 6, 10, ALLOW_LATE | ALLOW_NONE));
      wait_edges(20);
    end
    wait_edges(300);
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'd256, "RES_COUNT with the ring full");
    expect_read(ADDR_RES_WRITE, 32'h1ff, 32'd257, "RES_WRITE with the ring full");
    expect_read(ADDR_RES_READ, 32'h1ff, 32'd1, "RES_READ with the ring full");
    expect_read(ADDR_RES_LOST, 32'hff, 32'd4, "RES_LOST after four results found the ring full");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS.0 with the ring full");

    // part of the ring read and popped, nine results
    read_batch(9);
    expect_read(ADDR_RES_READ, 32'h1ff, 32'd10, "RES_READ after a pop of nine");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'd247, "RES_COUNT after a pop of nine");
    reader_on = 1;
    wait_edges(100);
    reader_idle();
    foreach (lates[k]) if (lates[k].accepted != null && !lates[k].accepted.resolved) unresolved++;
    if (unresolved != 4) fail($sformatf("%0d late results missing from a full ring, expected 4", unresolved));
    lost_expected = 4;
    foreach (lates[k]) if (lates[k].accepted != null) lates[k].accepted.resolved = 1;

    // 260 more with the reader on wrap the 9-bit counters
    for (int k = 0; k < 260; k++) begin
      void'(send_delay((k * 7) % 64, k % 16, 5 - k % 6, 20 + k % 40, ALLOW_LATE));
      wait_edges(20);
    end
    finish_test(3000);
    expect_read(ADDR_RES_WRITE, 32'h1ff, 32'd5, "RES_WRITE after the counters wrapped");
  endtask

  // fe_gain after the edge at T = t
  task automatic expect_gain_at(longint t, int expected, string what);
    if (t_now >= t) begin
      fail($sformatf("%s: T=%0d passed before the check", what, t));
      return;
    end
    wait_t(t);
    @(negedge clk);
    if (fe_gain !== 6'(expected)) fail($sformatf("%s: fe_gain %0d at T=%0d, expected %0d", what, fe_gain, t, expected));
  endtask

  // gain of the run of windows that request opens, taken at the edge that raises fe_rx_en
  task automatic expect_window_gain(nb_request request, int expected, int other, string what);
    longint rise = request.t_start - 32;
    wait_t(rise + 1);
    if (!rise_gain.exists(rise)) fail($sformatf("%s: fe_rx_en did not rise at T=%0d", what, rise));
    else if (rise_gain[rise] != expected && rise_gain[rise] != other)
      fail($sformatf("%s: window opened with gain %0d, expected %0d", what, rise_gain[rise], expected));
  endtask

  // a write of FE_GAIN that completes after the edge at T = T_start - 32 - lead of a window sent for it.
  // a rewrite of the present gain times the write path first. 120 apb cycles match 624 clk cycles to 0.3 ns, so a
  // write started 120 apb cycles later takes as long, and its window can be sent well ahead of it.
  task automatic gain_near_rise(int anchor, int lead, int present, int gain, output nb_request request,
                                output bit hit);
    realtime setup_time;
    longint done_t;
    reader_idle();
    reader_on = 0;
    @(negedge apb_clk);
    apb_store(ADDR_FE_GAIN, 32'(present), 4'hf, 1);
    setup_time = gain_setup_time + 120 * apb_period_seen;
    done_t = t_now + longint'($floor((gain_done_time + 120 * apb_period_seen - edge_time) / clk_period_seen));
    request = send(anchor, anchor % 16, 1200 - 300 * lead, 0, anchor % 6, done_t + lead + 32);
    void'(signal(request, 80, 11.0, 0));
    #(setup_time - 0.75 * apb_period_seen - $realtime);
    @(negedge apb_clk);
    apb_store(ADDR_FE_GAIN, 32'(gain), 4'hf, 1);
    hit = gain_done_t == done_t;
    reader_on = 1;
  endtask

  // a write that completes at least one edge before fe_rx_en rises applies to the window, and a nearer one may
  task automatic gain_at_rise(int lead, int anchor, int gain, inout int present);
    nb_request request;
    bit hit = 0;
    longint ahead;
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      gain_near_rise(anchor + attempt, lead, present, gain + attempt, request, hit);
      ahead = request.t_start - 32 - gain_done_t;
      if (!hit) note($sformatf("write of FE_GAIN completed %0d edges before fe_rx_en rose, aimed at %0d", ahead, lead));
      expect_window_gain(request, gain + attempt, ahead >= 2 ? gain + attempt : present,
                         $sformatf("write completed %0d edges before fe_rx_en rose", ahead));
      present = gain + attempt;
      expect_gain_at(last_of(request.t_start, request.sample) + 2, present, "first edge after fe_rx_en falls");
    end
    if (!hit) fail($sformatf("no write of FE_GAIN completed %0d edges before fe_rx_en rose", lead));
  endtask

  // FE_GAIN writes before, during and between windows, next to the rising edge of fe_rx_en and in a run of windows
  task automatic test_gain();
    nb_request first, second, run [3];
    int present;
    longint start;

    power_on();
    configure(16, 5);
    air_on = 1;
    reader_on = 1;

    // before, during and between windows
    first = send(1, 2, 600, 100, 0, 1000, ALLOW_SERVED, 1);
    second = send(2, 9, -800, 700, 3, last_of(1000, 0) + 800);
    void'(signal(first, 70, 11.0, 1));
    void'(signal(second, 120, 11.0, 0));
    expect_window_gain(first, 5, 5, "write before the first window");
    wait_t(first.t_start + 300);
    apb_store(ADDR_FE_GAIN, 32'd17);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd5, "FE_GAIN while a write of 17 is held");
    expect_gain_at(last_of(first.t_start, 0) + 1, 5, "edge that clears fe_rx_en");
    expect_gain_at(last_of(first.t_start, 0) + 2, 17, "first edge after fe_rx_en falls");
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd17, "FE_GAIN after the window");
    apb_store(ADDR_FE_GAIN, 32'd23);
    expect_window_gain(second, 23, 23, "write between windows");
    present = 23;
    wait_t(last_of(second.t_start, 3) + 10);

    // next to the edge that raises fe_rx_en
    gain_at_rise(2, 10, 30, present);
    gain_at_rise(1, 13, 36, present);
    gain_at_rise(0, 16, 42, present);

    // a run of abutting windows holds one gain, and of two writes in it the last one wins
    start = t_now + 600;
    run[0] = send(20, 3, 1000, 0, 1, start);
    run[1] = send(21, 5, -1500, 300, 4, last_of(start, 1) + 1);
    run[2] = send(22, 7, 200, 900, 2, last_of(run[1].t_start, 4) + 1);
    foreach (run[k]) void'(signal(run[k], 60 + 30 * k, 11.0, k));
    expect_window_gain(run[0], present, present, "run of windows");
    wait_t(run[0].t_start + 500);
    apb_store(ADDR_FE_GAIN, 32'd50);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'(present), "FE_GAIN while a write of 50 is held");
    expect_gain_at(run[1].t_start, present, "start of the second window of the run");
    wait_t(run[1].t_start + 200);
    apb_store(ADDR_FE_GAIN, 32'd51);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'(present), "FE_GAIN while a write of 51 is held");
    expect_gain_at(run[2].t_start, present, "start of the third window of the run");
    expect_gain_at(last_of(run[2].t_start, 2) + 1, present, "edge that clears fe_rx_en after the run");
    expect_gain_at(last_of(run[2].t_start, 2) + 2, 51, "first edge after the run");
    finish_test(7000);
  endtask

  // resets while a write of FE_GAIN is held, each followed by an access in its first cycle
  task automatic test_gain_reset();
    nb_request first, second, third;
    logic [31:0] data;
    bit error, abandoned;

    power_on();
    configure(16, 7);
    air_on = 1;
    reader_on = 1;

    // rst_n clears the held write with both gains
    first = send(4, 6, 900, 40, 2, 1000);
    void'(signal(first, 90, 12.0, 2));
    expect_window_gain(first, 7, 7, "window before the main reset");
    wait_t(first.t_start + 300);
    apb_store(ADDR_FE_GAIN, 32'd44);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd7, "FE_GAIN while a write of 44 is held");
    reader_idle();
    reader_on = 0;
    main_reset_hold = 1;
    wait_edges(8);
    main_reset_hold = 0;
    wait (rst_n === 1'b1);
    @(negedge apb_clk);
    apb_access(1, ADDR_FE_GAIN, 32'd45, 4'hf, data, error, abandoned, 24, 1);
    if (abandoned) fail("write of FE_GAIN in the first cycle after rst_n abandoned");
    else note($sformatf("write of FE_GAIN in the first cycle after rst_n %s",
                        error ? "ended with slverr" : "was served"));
    wait_main_ready();
    expect_read(ADDR_FE_GAIN, 32'h3f, error ? 32'd0 : 32'd45, "FE_GAIN after rst_n and a write in its first cycle");
    wait_edges(4);
    if (fe_gain !== (error ? 6'd0 : 6'd45)) fail($sformatf("fe_gain %0d after rst_n", fe_gain));

    // apb_rst_n leaves a held write and the port's gain, and serves a read in its first cycle
    reader_on = 1;
    apb_store(ADDR_FE_GAIN, 32'd20);
    second = send(5, 8, -300, 500, 5, t_now + 1000);
    void'(signal(second, 60, 12.0, 1));
    expect_window_gain(second, 20, 20, "window before the apb reset");
    wait_t(second.t_start + 300);
    apb_store(ADDR_FE_GAIN, 32'd48);
    reader_idle();
    reader_on = 0;
    apb_reset_pulse(2);
    apb_rst_n = 1;
    apb_access(0, ADDR_FE_GAIN, '0, 4'h0, data, error, abandoned, 24, 1);
    if (abandoned || error || data[5:0] !== 6'd20)
      fail($sformatf("FE_GAIN read in the first cycle after apb reset: slverr %0d, data %08h", error, data));
    apb_store(ADDR_IRQ_ENABLE, 32'd1);
    reader_on = 1;
    expect_gain_at(last_of(second.t_start, 5) + 1, 20, "edge that clears fe_rx_en after the apb reset");
    expect_gain_at(last_of(second.t_start, 5) + 2, 48, "first edge after fe_rx_en falls, write held over apb reset");

    // apb_rst_n, then a write in its first cycle replaces the held one
    third = send(6, 12, 1500, 1500, 0, last_of(second.t_start, 5) + 900);
    void'(signal(third, 110, 12.0, 3));
    expect_window_gain(third, 48, 48, "window before the second apb reset");
    wait_t(third.t_start + 300);
    apb_store(ADDR_FE_GAIN, 32'd52);
    reader_idle();
    reader_on = 0;
    apb_reset_pulse(3);
    apb_rst_n = 1;
    apb_access(1, ADDR_FE_GAIN, 32'd53, 4'hf, data, error, abandoned, 24, 1);
    if (abandoned || error) fail($sformatf("FE_GAIN write in the first cycle after apb reset: slverr %0d", error));
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd48, "FE_GAIN while a write of 53 is held");
    apb_store(ADDR_IRQ_ENABLE, 32'd1);
    reader_on = 1;
    expect_gain_at(last_of(third.t_start, 0) + 1, 48, "edge that clears fe_rx_en after the second apb reset");
    expect_gain_at(last_of(third.t_start, 0) + 2, 53, "first edge after fe_rx_en falls, write after apb reset");
    finish_test(7000);
  endtask

  // memory self-test
  int mbist_tests = 0;
  int mbist_refusals = 0;
  int race_hits = 0;
  longint mbist_fall_delay = -1;

  function automatic void check_value(string name, longint seen, longint expected, string when);
    if (seen != expected) fail($sformatf("%s %0d %s, expected %0d", name, seen, when, expected));
  endfunction

  task automatic read_registers(rxbb_registers seen);
    logic [31:0] data;
    apb_read(ADDR_IRQ_ENABLE, data);
    seen.irq_enable = data[0];
    apb_read(ADDR_FE_GAIN, data);
    seen.fe_gain = int'(data[5:0]);
    apb_read(ADDR_TH_FACTOR, data);
    seen.th_factor = int'(data[7:0]);
    apb_read(ADDR_NB_DROPS, data);
    seen.nb_drops = int'(data[7:0]);
    apb_read(ADDR_RES_LOST, data);
    seen.res_lost = int'(data[7:0]);
    apb_read(ADDR_RES_WRITE, data);
    seen.res_write = int'(data[8:0]);
    apb_read(ADDR_RES_READ, data);
    seen.res_read = int'(data[8:0]);
    apb_read(ADDR_CIR_STATUS, data);
    seen.cir_status = data[3:0];
    apb_read(ADDR_PENDING_LO, data);
    seen.pending[31:0] = data;
    apb_read(ADDR_PENDING_HI, data);
    seen.pending[63:32] = data;
    apb_read(ADDR_MBIST_STATUS, data);
    seen.mbist_status = data[3:0];
    if (data[31:4] !== '0) fail($sformatf("MBIST_STATUS reads %08h, bits above 3 set", data));
    apb_read(ADDR_MBIST_FAIL, data);
    seen.mbist_fail = data[18:0];
    if (data[31:19] !== '0) fail($sformatf("MBIST_FAIL reads %08h, bits above 18 set", data));
  endtask

  task automatic compare_registers(rxbb_registers expected, rxbb_registers seen, string when);
    logic [31:0] data;
    check_value("IRQ_ENABLE", seen.irq_enable, expected.irq_enable, when);
    check_value("FE_GAIN", seen.fe_gain, expected.fe_gain, when);
    check_value("TH_FACTOR", seen.th_factor, expected.th_factor, when);
    check_value("NB_DROPS", seen.nb_drops, expected.nb_drops, when);
    check_value("RES_LOST", seen.res_lost, expected.res_lost, when);
    check_value("RES_WRITE", seen.res_write, expected.res_write, when);
    check_value("RES_READ", seen.res_read, expected.res_read, when);
    check_value("CIR_STATUS", seen.cir_status, expected.cir_status, when);
    check_value("MBIST_STATUS", seen.mbist_status, expected.mbist_status, when);
    check_value("MBIST_FAIL", seen.mbist_fail, expected.mbist_fail, when);
    if (seen.pending !== expected.pending)
      fail($sformatf("PENDING %016h %s, expected %016h", seen.pending, when, expected.pending));
    apb_read(ADDR_RES_COUNT, data);
    check_value("RES_COUNT", data[8:0], expected.res_count(), when);
  endtask

  task automatic wait_mbist(output logic [31:0] status, input longint limit_edges = 2 * MBIST_TEST_EDGES,
                            input int interval = 32);
    longint limit = t_now + limit_edges;
    apb_read(ADDR_MBIST_STATUS, status);
    while (status[0] === 1'b1 && t_now < limit) begin
      repeat (interval) @(negedge apb_clk);
      apb_read(ADDR_MBIST_STATUS, status);
    end
    if (status[0] !== 1'b0) fail($sformatf("MBIST_STATUS still busy after %0d edges", limit_edges));
  endtask

  // The longest run of nb_ready low since the runs were cleared is the request's hold, and gives the edge at which
  // nb_ready fell. Every other run must be a single edge, which the receive buffer takes after a word.
  function automatic longint check_ready_run(int low, int high, string what);
    int longest = 0;
    longint fall = -1;
    if (ready_low_edges != 0) fail($sformatf("nb_ready still low %0d edges after %s", ready_low_edges, what));
    foreach (ready_runs[k])
      if (ready_runs[k] > longest) begin
        longest = ready_runs[k];
        fall = ready_run_start[k];
      end
    if (longest < low || longest > high)
      fail($sformatf("nb_ready low for runs of %p edges at %s, expected a run of %0d to %0d", ready_runs, what, low,
                     high));
    foreach (ready_runs[k])
      if (ready_run_start[k] != fall && ready_runs[k] > 1)
        fail($sformatf("nb_ready low for runs of %p edges at %s, more than one run", ready_runs, what));
    return fall;
  endfunction

  // accesses while the test runs: memories refused, registers served, a request ignored
  task automatic during_test();
    logic [15:0] memories [7] = '{ADDR_RESULTS, 16'h17fc, ADDR_CIR, 16'h25fc, 16'h3df8, ADDR_CONTEXT, 16'h43fc};
    foreach (memories[k]) expect_slverr(0, memories[k]);
    expect_slverr(1, ADDR_CONTEXT);
    expect_read(ADDR_ID, 32'hffffffff, 32'h52584242, "ID during the test");
    check_time_register();
    expect_read(ADDR_PENDING_LO, 32'hffffffff, 32'h0, "PENDING_LO during the test");
    expect_read(ADDR_PENDING_HI, 32'hffffffff, 32'h0, "PENDING_HI during the test");
    expect_read(ADDR_NB_DROPS, 32'hff, 32'(drops_expected), "NB_DROPS during the test");
    apb_store(ADDR_FE_GAIN, 32'd33);
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd33, "FE_GAIN written during the test");
    apb_store(ADDR_TH_FACTOR, 32'd40);
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'd40, "TH_FACTOR written during the test");
    apb_store(ADDR_MBIST_CTRL, 32'h1);
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'(MBIST_BUSY), "MBIST_STATUS after a request while busy");
    expect_read(ADDR_MBIST_FAIL, 32'hffffffff, 32'h0, "MBIST_FAIL during the test");
    check_time_register();
    if (nb_ready !== 1'b0) fail("nb_ready high during the test");
  endtask

  // a request with the function idle, which must start a test; gives MBIST_FAIL
  task automatic mbist_run(output logic [18:0] fail_bits, input bit accesses = 0);
    logic [31:0] status, data;
    longint setup, fall;
    ready_runs.delete();
    ready_run_start.delete();
    apb_store(ADDR_MBIST_CTRL, 32'h1);
    setup = mbist_setup_t;
    mbist_tests++;
    apb_read(ADDR_MBIST_STATUS, status);
    if (status[3:0] !== MBIST_BUSY) fail($sformatf("MBIST_STATUS %b after a request with the function idle", status[3:0]));
    apb_read(ADDR_MBIST_FAIL, data);
    if (data !== 32'h0) fail($sformatf("MBIST_FAIL %05h after a request", data));
    if (accesses) during_test();
    wait_edges(MBIST_TEST_EDGES / 2 - int'(t_now - setup));
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'(MBIST_BUSY), "MBIST_STATUS in mid-test");
    expect_read(ADDR_MBIST_FAIL, 32'hffffffff, 32'h0, "MBIST_FAIL in mid-test");
    wait_mbist(status);
    apb_read(ADDR_MBIST_FAIL, data);
    fail_bits = data[18:0];
    if (data[31:19] !== '0) fail($sformatf("MBIST_FAIL reads %08h", data));
    if (status[3:0] !== (MBIST_DONE | (fail_bits != '0 ? MBIST_FAILED : 4'b0)))
      fail($sformatf("MBIST_STATUS %b at the end of a test with MBIST_FAIL %05h", status[3:0], fail_bits));
    wait_edges(2);
    fall = check_ready_run(MBIST_TEST_EDGES, MBIST_TEST_EDGES, $sformatf("test %0d", mbist_tests));
    if (fall >= 0 && mbist_fall_delay < 0) mbist_fall_delay = fall - setup;
  endtask

  // a request that the function refuses; nothing else changes
  task automatic mbist_refused(string reason, bit quiet);
    logic [31:0] status, data, pending_lo, pending_hi;
    int gain = int'(fe_gain);
    if (quiet) begin
      apb_read(ADDR_PENDING_LO, pending_lo);
      apb_read(ADDR_PENDING_HI, pending_hi);
    end
    ready_runs.delete();
    ready_run_start.delete();
    apb_store(ADDR_MBIST_CTRL, 32'h1);
    mbist_refusals++;
    wait_mbist(status, 400, 2);
    if (status[3:0] !== MBIST_REFUSED) fail($sformatf("MBIST_STATUS %b after a request with %s", status[3:0], reason));
    expect_read(ADDR_MBIST_FAIL, 32'hffffffff, 32'h0, $sformatf("MBIST_FAIL after a refusal for %s", reason));
    void'(check_ready_run(1, MBIST_REFUSED_EDGES, $sformatf("a refusal for %s", reason)));
    if (quiet) begin
      expect_read(ADDR_PENDING_LO, 32'hffffffff, pending_lo, "PENDING_LO after a refusal");
      expect_read(ADDR_PENDING_HI, 32'hffffffff, pending_hi, "PENDING_HI after a refusal");
    end
    expect_read(ADDR_FE_GAIN, 32'h3f, 32'(gain), "FE_GAIN after a refusal");
    expect_read(ADDR_TH_FACTOR, 32'hff, 32'(th_shadow), "TH_FACTOR after a refusal");
    expect_read(ADDR_NB_DROPS, 32'hff, 32'(drops_expected), "NB_DROPS after a refusal");
    expect_read(ADDR_RES_LOST, 32'hff, 32'(lost_expected), "RES_LOST after a refusal");
  endtask

  task automatic wait_function_idle(longint timeout);
    logic [31:0] status;
    longint limit = t_now + timeout;
    reader_on = 1;
    while (results_outstanding() && t_now < limit) @(tick);
    reader_idle();
    do apb_read(ADDR_CIR_STATUS, status); while (status[3] === 1'b1 && t_now < limit);
    if (results_outstanding() || status[3] !== 1'b0) fail("the function does not become idle");
  endtask

  task automatic check_context(int anchor, longint t_start, int sample);
    logic [31:0] low, high;
    logic [15:0] addr = ADDR_CONTEXT + 16'(16 * anchor);
    apb_read(addr, low);
    apb_read(addr + 16'd4, high);
    if ({high, low} !== context_word[anchor])
      fail($sformatf("context word A of anchor %0d is %08h%08h, expected %016h", anchor, high, low,
                     context_word[anchor]));
    apb_read(addr + 16'd8, low);
    apb_read(addr + 16'd12, high);
    if (low !== 32'(t_start) || high !== 32'(sample))
      fail($sformatf("context word B of anchor %0d is %08h%08h", anchor, high, low));
  endtask

  // Words offered so that one transfers at the edge at which nb_ready falls for a request. The offer is aimed at
  // the request's setup edge plus the delay from setup to fall measured in the first test, and moved by one edge
  // between attempts, because the request's synchronizer adds one edge or none. The sweep goes on to an edge
  // either side of the aim after the race is met.
  task automatic mbist_race();
    int offsets [8] = '{0, -1, 1, 0, -1, 1, 0, 2};
    int started = 0;
    bit hit = 0;
    if (mbist_fall_delay < 0) begin
      fail("no delay from request to the fall of nb_ready measured");
      return;
    end
    for (int attempt = 0; attempt < 8 && !(hit && attempt >= 3) && started < 2; attempt++) begin
      bit met = 0;
      nb_request request;
      logic [31:0] status, pending;
      longint setup_t, offer, fall;
      realtime setup_time;
      int anchor = 40 + attempt;

      wait_function_idle(8000);
      reader_on = 0;
      nb_random_gaps = 0;
      nb_wait_limit = 3 * MBIST_TEST_EDGES;
      ready_runs.delete();
      ready_run_start.delete();
      @(negedge apb_clk);
      setup_time = $realtime + apb_period_seen / 2.0;
      setup_t = t_now + longint'($floor((setup_time - edge_time) / clk_period_seen));
      offer = setup_t + mbist_fall_delay + offsets[attempt];
      request = send(anchor, attempt % 16, 400 * attempt - 1500, 150 * attempt, attempt % 6, offer + 700);
      request.offer_at = offer;
      void'(signal(request, 70 + 9 * attempt, 12.0, attempt % 5));
      apb_store(ADDR_MBIST_CTRL, 32'h1, 4'hf, 1);
      if (mbist_setup_t != setup_t) note($sformatf("request set up at T=%0d, aimed at %0d", mbist_setup_t, setup_t));
      wait_mbist(status, 3 * MBIST_TEST_EDGES, 4);
      wait_edges(2);
      if (status[3:0] === MBIST_REFUSED) begin
        fall = check_ready_run(1, MBIST_REFUSED_EDGES, "a refusal for a word taken with the request");
        mbist_refusals++;
        if (request.accepted == null) begin
          fail($sformatf("request refused with the function idle and the word offered at T=%0d not taken", offer));
        end else begin
          if (request.accepted.t_accept == fall) begin
            met = 1;
            hit = 1;
            race_hits++;
          end
          $display("NOTE race attempt %0d: word taken at T=%0d, nb_ready fell at T=%0d, request refused", attempt,
                   request.accepted.t_accept, fall);
          apb_read(anchor < 32 ? ADDR_PENDING_LO : ADDR_PENDING_HI, pending);
          if (pending[anchor%32] !== 1'b1) fail($sformatf("anchor %0d not pending after the refused request", anchor));
        end
      end else if (status[3:0] === MBIST_DONE) begin
        fall = check_ready_run(MBIST_TEST_EDGES, MBIST_TEST_EDGES, "a test with a word waiting");
        started++;
        mbist_tests++;
        $display("NOTE race attempt %0d: word offered at T=%0d, nb_ready fell at T=%0d, test ran", attempt, offer,
                 fall);
        if (request.accepted != null && request.accepted.t_accept <= fall)
          fail($sformatf("test ran though a word was taken at T=%0d and nb_ready fell at T=%0d",
                         request.accepted.t_accept, fall));
        expect_read(ADDR_MBIST_FAIL, 32'hffffffff, 32'h0, "MBIST_FAIL after a test in the race");
        wait_accepted(request);
      end else begin
        fail($sformatf("MBIST_STATUS %b after a request in the race", status[3:0]));
      end
      reader_on = 1;
      wait_resolved(request, t_now + 8000);
      if (met && request.accepted != null && request.accepted.outcome > 1)
        fail($sformatf("estimate taken at the fall of nb_ready ended with status %0d", request.accepted.outcome));
      nb_random_gaps = 1;
      nb_wait_limit = 3000;
    end
    if (!hit) fail("no word was taken at the edge at which nb_ready fell for a request");
  endtask

  // refusals, a clean test with accesses during it, a window after it, and a word at the edge of a request
  task automatic test_mbist();
    nb_request first, after, lates[$];
    logic [31:0] status;
    logic [18:0] fail_bits;
    rxbb_registers expected, seen;

    power_on();
    configure(16, 12);
    air_on = 1;
    reader_on = 1;

    // writes that request nothing
    ready_runs.delete();
    apb_store(ADDR_MBIST_CTRL, 32'hfffffffe);
    apb_store(ADDR_MBIST_CTRL, 32'h1, 4'b1110);
    wait_edges(40);
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'h0, "MBIST_STATUS after writes that request nothing");
    if (ready_runs.size() != 0 || nb_ready !== 1'b1) fail("nb_ready fell after a write that requests nothing");

    // refused for a pending estimate, a dispatched or open window and a running correlation
    first = send(3, 4, 700, 200, 2, 2500, ALLOW_SERVED, 1);
    void'(signal(first, 80, 11.0, 1));
    void'(send_delay(9, 0, 7, 1000, ALLOW_SERVED));
    wait_accepted(first);
    wait_t(500);
    mbist_refused("an estimate pending", 1);
    wait_t(first.t_start - 60);
    mbist_refused("a window dispatched", 0);
    wait_t(first.t_start + 400);
    mbist_refused("a window open", 0);
    wait_t(last_of(first.t_start, 2) + 4);
    apb_read(ADDR_CIR_STATUS, status);
    if (status[3] !== 1'b1) fail("CIR_STATUS shows no correlation running after the window");
    mbist_refused("a correlation running", 0);
    wait_resolved(first, last_of(first.t_start, 2) + 4000);
    if (first.accepted != null && first.accepted.outcome > 1)
      fail($sformatf("estimate met by refused requests ended with status %0d", first.accepted.outcome));
    wait_function_idle(4000);

    // a full ring left unread and lost results, so that the test clears and keeps something
    reader_on = 0;
    for (int k = 0; k < 260; k++) begin
      lates.push_back(send_delay(k % 64, k % 16, k % 6, 10, ALLOW_LATE | ALLOW_NONE));
      wait_edges(20);
    end
    wait_edges(300);
    lost_expected = 4;
    expect_read(ADDR_RES_LOST, 32'hff, 32'd4, "RES_LOST before the test");
    expect_read(ADDR_RES_COUNT, 32'h1ff, 32'd256, "RES_COUNT before the test");
    foreach (lates[k]) if (lates[k].accepted != null) lates[k].accepted.resolved = 1;
    if (irq !== 1'b1) fail("irq low with the ring full before the test");

    // a test with the function idle
    seen = new;
    read_registers(seen);
    if (seen.cir_status[2] !== 1'b1) fail("CIR_STATUS shows no complete CIR before the test");
    expected = seen.copy();
    expected.mbist_request(1);
    expected.fe_gain = 33;
    expected.th_factor = 40;
    expected.mbist_end('0);
    mbist_run(fail_bits, 1);
    if (fail_bits !== '0) fail($sformatf("MBIST_FAIL %05h after a test of good macros", fail_bits));
    repeat (6) @(negedge apb_clk);
    if (irq !== 1'b0) fail("irq high after the test emptied the ring");
    seen = new;
    read_registers(seen);
    compare_registers(expected, seen, "after the test");
    expect_read(ADDR_STATUS, 32'h3, 32'h0, "STATUS after the test");
    foreach (slot_owner[k]) slot_owner[k] = null;

    // the function after the test
    reader_on = 1;
    after = send(17, 6, -1200, 900, 4, t_now + 1500, ALLOW_SERVED, 1);
    void'(signal(after, 100, 12.0, 2));
    wait_accepted(after);
    wait_edges(20);
    check_context(17, after.t_start, 4);
    expect_window_gain(after, 33, 33, "first window after the test");
    wait_resolved(after, last_of(after.t_start, 4) + 4000);

    // a word at the edge at which nb_ready falls
    mbist_race();
    finish_test(8000);
    $display("NOTE %0d tests, %0d refusals, %0d words taken at the fall of nb_ready", mbist_tests, mbist_refusals,
             race_hits);
  endtask

  // one fault of the models' plan in each test, each in the macro of one MBIST_FAIL bit, then one in every macro
  task automatic test_mbist_faults();
    logic [18:0] fail_bits, expected;

    power_on();
    configure(16, 3);
    if (!$test$plusargs("mbist_faults")) fail("run without +mbist_faults, so the models inject nothing");
    if (!$test$plusargs("bist_en_early")) fail("run without +bist_en_early, so no model sees BIST_EN high in reset");
    for (int test = 1; test <= 4 * MBIST_FAULTS_EACH; test++) begin
      expected = 19'd1 << mbist_fault_bit(test);
      mbist_run(fail_bits);
      if (mbist_tests != test) fail($sformatf("test %0d counted as %0d", test, mbist_tests));
      if (fail_bits !== expected)
        fail($sformatf("test %0d, %s in the macro of bit %0d: MBIST_FAIL %05h, expected %05h", test,
                       mbist_fault_name(test), mbist_fault_bit(test), fail_bits, expected));
      else
        $display("NOTE test %0d: %s found in the macro of bit %0d", test, mbist_fault_name(test),
                 mbist_fault_bit(test));
    end
    mbist_run(fail_bits);
    if (fail_bits !== '1)
      fail($sformatf("test %0d, %s in every macro: MBIST_FAIL %05h", MBIST_EVERY_TEST,
                     mbist_fault_name(MBIST_EVERY_TEST), fail_bits));
    finish_test(100);
  endtask

  // a main-domain reset and an apb reset in mid-test, each with an access in its first cycle
  task automatic test_mbist_reset();
    nb_request first, second;
    logic [31:0] data, status;
    bit error, abandoned;
    rxbb_registers expected, seen;

    power_on();
    configure(20, 9);
    air_on = 1;
    reader_on = 1;

    // rst_n for four edges ends the test
    apb_store(ADDR_MBIST_CTRL, 32'h1);
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'(MBIST_BUSY), "MBIST_STATUS after a request");
    wait_edges(8000);
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'(MBIST_BUSY), "MBIST_STATUS before the main reset");
    reader_idle();
    reader_on = 0;
    main_reset_hold = 1;
    wait_edges(4);
    main_reset_hold = 0;
    wait (rst_n === 1'b1);
    @(negedge apb_clk);
    apb_access(0, ADDR_MBIST_STATUS, '0, 4'h0, data, error, abandoned, 24, 1);
    if (abandoned) fail("read of MBIST_STATUS in the first cycle after rst_n abandoned");
    else if (!error && data !== 32'h0) fail($sformatf("MBIST_STATUS %08h in the first cycle after rst_n", data));
    wait_main_ready();
    expected = new;
    expected.irq_enable = 1;
    expected.main_reset();
    seen = new;
    read_registers(seen);
    compare_registers(expected, seen, "after a main reset in mid-test");
    if (nb_ready !== 1'b1) fail("nb_ready low after a main reset in mid-test");

    // the function after the cut test
    reader_on = 1;
    configure(20, 9);
    first = send(5, 9, 1100, 300, 3, t_now + 1500, ALLOW_SERVED, 1);
    void'(signal(first, 90, 12.0, 1));
    wait_accepted(first);
    wait_edges(20);
    check_context(5, first.t_start, 3);
    wait_resolved(first, last_of(first.t_start, 3) + 4000);
    wait_function_idle(4000);

    // apb_rst_n leaves the test running
    ready_runs.delete();
    ready_run_start.delete();
    apb_store(ADDR_MBIST_CTRL, 32'h1);
    mbist_tests++;
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'(MBIST_BUSY), "MBIST_STATUS after a request");
    wait_edges(6000);
    reader_idle();
    reader_on = 0;
    apb_reset_pulse(3);
    apb_rst_n = 1;
    apb_access(0, ADDR_MBIST_STATUS, '0, 4'h0, data, error, abandoned, 48, 1);
    if (abandoned || error || data !== 32'(MBIST_BUSY))
      fail($sformatf("MBIST_STATUS in the first cycle after apb reset: slverr %0d, data %08h", error, data));
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after apb reset in mid-test");
    wait_mbist(status);
    if (status !== 32'(MBIST_DONE)) fail($sformatf("MBIST_STATUS %08h after a test cut by apb reset", status));
    expect_read(ADDR_MBIST_FAIL, 32'hffffffff, 32'h0, "MBIST_FAIL after a test with an apb reset");
    wait_edges(2);
    void'(check_ready_run(MBIST_TEST_EDGES, MBIST_TEST_EDGES, "a test with an apb reset"));
    apb_store(ADDR_IRQ_ENABLE, 32'd1);

    // the function after the test
    reader_on = 1;
    second = send(50, 14, -2500, 1700, 0, t_now + 1500, ALLOW_SERVED, 1);
    void'(signal(second, 120, 12.0, 3));
    wait_accepted(second);
    wait_edges(20);
    check_context(50, second.t_start, 0);
    finish_test(8000);
  endtask

  // main-domain resets against single accesses
  localparam int SWEEP_FIRST = -4;
  localparam int SWEEP_LAST = 32;
  localparam int SWEEP_ROUNDS = 5;
  localparam int READ_LAST = 30;
  localparam int READ_ROUNDS = 6;

  int sweep_count = 0;
  int sweep_failed = 0;
  int sweep_slverr = 0;
  int sweep_normal = 0;
  int sweep_taken = 0;
  int sweep_runs [int];
  int sweep_errors [int];
  int sweep_fails [int];
  int sweep_phases [5];

  function automatic void sweep_clear();
    sweep_count = 0;
    sweep_failed = 0;
    sweep_slverr = 0;
    sweep_normal = 0;
    sweep_taken = 0;
    sweep_runs.delete();
    sweep_errors.delete();
    sweep_fails.delete();
    foreach (sweep_phases[k]) sweep_phases[k] = 0;
  endfunction

  function automatic void sweep_tally(int place, bit error, bit failed, realtime phase);
    int fifth = int'($floor(5.0 * phase / clk_period_seen));
    if (!sweep_runs.exists(place)) begin
      sweep_runs[place] = 0;
      sweep_errors[place] = 0;
      sweep_fails[place] = 0;
    end
    sweep_runs[place]++;
    sweep_count++;
    if (error) begin
      sweep_errors[place]++;
      sweep_slverr++;
    end else begin
      sweep_normal++;
    end
    if (failed) begin
      sweep_fails[place]++;
      sweep_failed++;
    end
    if (fifth < 0) fifth = 0;
    if (fifth > 4) fifth = 4;
    sweep_phases[fifth]++;
  endfunction

  function automatic string edge_name(longint offset);
    return offset < 0 ? $sformatf("E-%0d", -offset) : $sformatf("E+%0d", offset);
  endfunction

  function automatic void sweep_report(string test, string what, bit reads);
    string summary;
    int first = 0, last = -1;
    bit any = 0;
    foreach (sweep_runs[place]) begin
      if (!any || place < first) first = place;
      if (!any || place > last) last = place;
      any = 1;
    end
    for (int place = first; place <= last; place++)
      if (sweep_runs.exists(place))
        $display("SWEEP %s: %s %0d placements, %0d ended with slverr, %0d failed", test,
                 reads ? $sformatf("rst_n low from edge N=%0d after the setup phase:", place)
                       : $sformatf("setup phase after edge %s:", edge_name(place)), sweep_runs[place],
                 sweep_errors[place], sweep_fails[place]);
    $display("SWEEP %s: setup phases 0-20-40-60-80%% of a clk cycle after an edge: %0d %0d %0d %0d %0d", test,
             sweep_phases[0], sweep_phases[1], sweep_phases[2], sweep_phases[3], sweep_phases[4]);
    summary = $sformatf("%s: %0d of %0d %s placements failed (%0d ended with slverr, %0d normally, %0d took effect)",
                        test, sweep_failed, sweep_count, what, sweep_slverr, sweep_normal, sweep_taken);
    // print the count in any case, because fail and note show only their first lines
    $display("SWEEP %s", summary);
    if (sweep_failed > 0) fail(summary);
    else note(summary);
  endfunction

  // rst_n low from edge lead + 1
  task automatic main_reset_after(int lead, int length);
    repeat (lead) @(tick);
    main_reset_hold = 1;
    wait_edges(length);
    main_reset_hold = 0;
  endtask

  // one write against a reset
  task automatic write_placement(bit mbist, int offset, int value);
    logic [15:0] addr = mbist ? ADDR_MBIST_CTRL : ADDR_TH_FACTOR;
    logic [31:0] wdata = mbist ? 32'h1 : 32'(value);
    logic [31:0] rdata, data, expected;
    bit error, abandoned, after, wanted, bad;
    int cycles, to_setup, lead, low;
    longint place;
    realtime phase;
    string what, seen, ending, expectation;

    ready_runs.delete();
    ready_run_start.delete();
    @(negedge apb_clk);
    // aim the setup phase
    cycles = int'($ceil((offset + 4) * clk_period_seen / apb_period_seen));
    if (cycles < 1) cycles = 1;
    to_setup = int'($floor(($realtime + (cycles + 0.5) * apb_period_seen - edge_time) / clk_period_seen));
    lead = to_setup - 1 - offset;
    if (lead < 1) begin
      fail($sformatf("write placement at %s cannot be aimed", edge_name(offset)));
      return;
    end
    fork
      main_reset_after(lead, 4);
      begin
        repeat (cycles) @(negedge apb_clk);
        apb_access(1, addr, wdata, 4'hf, rdata, error, abandoned, 24, 1);
      end
    join

    // judge by the place seen
    place = setup_edge - reset_first_edge;
    phase = setup_after_edge;
    after = setup_rst_n === 1'b1 && place >= 0;
    what = $sformatf("write of %0d to %s with its setup phase %.2f ns after edge %s (rst_n %b there)", wdata,
                     mbist ? string'("MBIST_CTRL") : string'("TH_FACTOR"), phase, edge_name(place), setup_rst_n);
    if (abandoned) begin
      fail($sformatf("%s abandoned", what));
      return;
    end
    settle_main_reset();
    // a write whose setup phase came before rst_n rose is undone by the reset, however it ends
    wanted = !error && after;
    if (mbist) begin
      apb_read(ADDR_MBIST_STATUS, data);
      expected = wanted ? 32'(MBIST_BUSY) : 32'h0;
      low = ready_low_edges;
      foreach (ready_runs[k]) low += ready_runs[k];
      bad = data !== expected || (wanted ? nb_ready !== 1'b0 : (nb_ready !== 1'b1 || low != 0));
      seen = $sformatf("MBIST_STATUS reads %08h and nb_ready was low for %0d edges from T = 1 (now %b)", data, low,
                       nb_ready);
      if (data[0] === 1'b1) sweep_taken++;
    end else begin
      apb_read(ADDR_TH_FACTOR, data);
      expected = wanted ? 32'(value) : 32'd16;
      bad = data !== expected;
      seen = $sformatf("TH_FACTOR reads %0d", data);
      if (data === 32'(value)) sweep_taken++;
    end
    if (wanted) expectation = "the write's effect";
    else if (error) expectation = "no effect: reset values and no self-test";
    else expectation = "the reset after its setup phase to clear its effect: reset values and no self-test";
    ending = error ? string'("with slverr") : string'("normally");
    if (bad) fail($sformatf("%s ended %s, then %s; expected %s", what, ending, seen, expectation));
    else if (verbose) $display("PLACEMENT %0t: %s ended %s, then %s", $time, what, ending, seen);
    sweep_tally(int'(place), error, bad, phase);
  endtask

  // writes around a four-edge rst_n
  task automatic test_reset_write();
    power_on();
    sweep_clear();
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        write_placement(0, offset, $urandom_range(17, 255));
        write_placement(1, offset, 1);
      end
      // shift the phase against clk
      repeat (round + 1) @(negedge apb_clk);
    end

    // end any self-test left running
    @(tick);
    main_reset_after(0, 4);
    settle_main_reset();
    expect_read(ADDR_TH_FACTOR, 32'hffffffff, 32'd16, "TH_FACTOR after the sweep and a reset");
    expect_read(ADDR_MBIST_STATUS, 32'hffffffff, 32'h0, "MBIST_STATUS after the sweep and a reset");
    if (nb_ready !== 1'b1) fail("nb_ready low after the sweep and a reset");
    sweep_report("reset_write", "write", 0);
  endtask

  // one read against a reset
  task automatic read_placement(bit results, int lead, int length, logic [31:0] stored);
    logic [15:0] addr = results ? ADDR_RESULTS + 16'd4 : ADDR_TH_FACTOR;
    logic [31:0] rdata, data;
    bit error, abandoned, bad;
    int to_setup;
    longint place;
    realtime phase;
    string what, ending;

    @(negedge apb_clk);
    to_setup = int'($floor(($realtime + 0.5 * apb_period_seen - edge_time) / clk_period_seen));
    // rst_n moves at falling clk edges, so a lead of 0 gives the first or the second edge after the setup phase.
    // a lead of -1 can bring rst_n low just before the setup phase.
    fork
      begin
        if (lead < 0) begin
          main_reset_after(to_setup, length);
        end else begin
          @(posedge apb_clk);
          main_reset_after(lead, length);
        end
      end
      apb_access(0, addr, '0, 4'h0, rdata, error, abandoned, 24, 1);
    join
    place = reset_first_edge - setup_edge - 1;
    phase = setup_after_edge;
    what = $sformatf("read of %s holding %08h, rst_n low for %0d edges from edge N=%0d after its setup phase (%.2f ns after an edge)",
                     results ? string'("RESULTS entry 0 [63:32]") : string'("TH_FACTOR"), stored, length, place,
                     phase);
    if (abandoned) begin
      fail($sformatf("%s abandoned", what));
      return;
    end
    bad = error ? rdata !== 32'h0 : rdata !== stored;
    ending = error ? string'("with slverr") : string'("normally");
    if (bad) fail($sformatf("%s ended %s with data %08h; expected slverr with 0, or %08h", what, ending, rdata, stored));
    else if (verbose) $display("PLACEMENT %0t: %s ended %s with data %08h", $time, what, ending, rdata);
    sweep_tally(int'(place), error, bad, phase);
    settle_main_reset();
    if (results) begin
      apb_read(addr, data);
      if (data !== stored) fail($sformatf("RESULTS entry 0 [63:32] reads %08h after the reset, not %08h", data, stored));
    end
  endtask

  // reads as a reset arrives
  task automatic test_reset_read();
    nb_request late;
    logic [31:0] data, low, high;
    logic [63:0] word = '0;
    int polls = 0;

    power_on();
    sweep_clear();

    // late report in entry 0
    late = send_delay(20, 2, 0, 30, ALLOW_LATE);
    wait_accepted(late);
    do begin
      apb_read(ADDR_RES_COUNT, data);
      polls++;
    end while (data[8:0] == 0 && polls < 100);
    if (late.accepted == null || data[8:0] != 1) begin
      fail($sformatf("no late report in the ring (RES_COUNT %0d)", data[8:0]));
      return;
    end
    word = miss_word(20, 2, late.accepted.m0);
    apb_read(ADDR_RESULTS, low);
    apb_read(ADDR_RESULTS + 16'd4, high);
    if ({high, low} !== word) fail($sformatf("result entry 0 reads %08h%08h, expected the late report %016h (%s)",
                                             high, low, word, describe(word)));
    resolve(late.accepted, 2);
    results_read++;

    // sweep the reset's lead
    for (int round = 0; round < READ_ROUNDS; round++)
      for (int lead = -1; lead <= READ_LAST; lead++) begin
        int value = $urandom_range(17, 255);
        read_placement(1, lead, 4 + (lead + 1 + 3 * round) % 9, word[63:32]);
        apb_store(ADDR_TH_FACTOR, 32'(value));
        read_placement(0, lead, 4 + (lead + 5 + 3 * round) % 9, 32'(value));
      end
    sweep_report("reset_read", "read", 1);
  endtask

  // run selection and watchdog. Each run has a process of its own, because one process that inlines every run
  // gives the simulator's C++ compiler a function too large to build in reasonable time.
  // a run may name several tests (+test=reset_read,reset_write), because sign-off allows only twelve runs.
  string run_tests[$];

  function automatic void parse_run();
    int from = 0;
    if (run_tests.size() != 0) return;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == 8'h2c) begin
        run_tests.push_back(k > from ? test_name.substr(from, k - 1) : "");
        from = k + 1;
      end
  endfunction

  function automatic int run_index(string name);
    parse_run();
    foreach (run_tests[k]) if (run_tests[k] == name) return k;
    return -1;
  endfunction

  function automatic bit selected(string name);
    int seed;
    int index = run_index(name);
    if (index < 0) return 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (index == 0) begin
      verbose = $test$plusargs("verbose");
      if (!tables_ok) fail("model tables");
    end
    return 1;
  endfunction

  // one test at a time
  task automatic take_turn(string name);
    int index = run_index(name);
    wait (run_turn == index);
  endtask

  function automatic void end_turn();
    run_turn++;
    if (run_turn >= run_tests.size()) report();
  endfunction

  initial
    if (selected("workload")) begin
      take_turn("workload");
      test_workload();
      end_turn();
    end

  initial
    if (selected("idle")) begin
      take_turn("idle");
      test_idle();
      end_turn();
    end

  initial
    if (selected("reset_main")) begin
      take_turn("reset_main");
      test_reset_main();
      end_turn();
    end

  initial
    if (selected("reset_apb")) begin
      take_turn("reset_apb");
      test_reset_apb();
      end_turn();
    end

  initial
    if (selected("collide")) begin
      take_turn("collide");
      test_collide();
      end_turn();
    end

  initial
    if (selected("offsets")) begin
      take_turn("offsets");
      test_offsets();
      end_turn();
    end

  initial
    if (selected("ring")) begin
      take_turn("ring");
      test_ring();
      end_turn();
    end

  initial
    if (selected("gain")) begin
      take_turn("gain");
      test_gain();
      end_turn();
    end

  initial
    if (selected("gain_reset")) begin
      take_turn("gain_reset");
      test_gain_reset();
      end_turn();
    end

  initial
    if (selected("mbist")) begin
      take_turn("mbist");
      test_mbist();
      end_turn();
    end

  initial
    if (selected("mbist_faults")) begin
      take_turn("mbist_faults");
      test_mbist_faults();
      end_turn();
    end

  initial
    if (selected("mbist_reset")) begin
      take_turn("mbist_reset");
      test_mbist_reset();
      end_turn();
    end

  initial
    if (selected("reset_write")) begin
      take_turn("reset_write");
      test_reset_write();
      end_turn();
    end

  initial
    if (selected("reset_read")) begin
      take_turn("reset_read");
      test_reset_read();
      end_turn();
    end

  initial begin
    string known [14] = '{"workload", "idle", "reset_main", "reset_apb", "collide", "offsets", "ring",
                         "gain", "gain_reset", "mbist", "mbist_faults", "mbist_reset", "reset_write", "reset_read"};
    parse_run();
    foreach (run_tests[k]) begin
      bit found = 0;
      foreach (known[j]) if (known[j] == run_tests[k]) found = 1;
      for (int j = 0; j < k; j++) if (run_tests[j] == run_tests[k]) found = 0;
      if (!found) begin
        fail($sformatf("no test named %s, or named twice", run_tests[k]));
        report();
      end
    end
  end

  function automatic longint watchdog_cycles(string name);
    if (name == "mbist") return 250000;
    if (name == "mbist_faults") return 500000;
    return 150000;
  endfunction

  initial begin
    longint cycles = 0;
    #1;
    parse_run();
    foreach (run_tests[k]) cycles += watchdog_cycles(run_tests[k]);
    #(period_ns * cycles);
    fail($sformatf("watchdog: test not finished after %0d cycles", cycles));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
