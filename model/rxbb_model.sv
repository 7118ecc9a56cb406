package rxbb_model_pkg;

  localparam int SYMBOL_SAMPLES = 1016;
  localparam int SYMBOLS = 16;
  localparam int WINDOW_SAMPLES = SYMBOL_SAMPLES * SYMBOLS;
  localparam int LAGS = 192;
  localparam int CODE_CHIPS = 127;
  localparam int CODE_COUNT = 16;

  localparam int SINE_TABLE [64] = '{
    2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32, 35, 38, 41, 44, 47,
    50, 53, 56, 58, 61, 64, 67, 69, 72, 74, 77, 79, 82, 84, 86, 89,
    91, 93, 95, 97, 99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127
  };

  // ternary codes of IEEE Std 802.15.4 (HRP UWB PHY, table of length-127
  // ternary codes), code index 9 + code, chip 0 first
  function automatic string code_text(int code);
    case (code)
       0: return "+00+000-0--00--+0+0+00-+-++0+0000++-000+00-00--0-+0+0--0-+++0++000+-0+00-0++-0+++00-+00+0+0-0++-+--+000000+00000-+0000-0-000--+";
       1: return "++00+0-+00+00+000000-000-00--000-0+-+0-0+-0-+00000+-00++0-0+00--+00++-+0+-0+0000-0-0-0-++-+0+00+0+000-+0+++000----+++0000+++0--";
       2: return "-+-0000+00--00000-0+0+0+-0+00+00+0-00-+++00+000-+0+0-0000+++++-+0+--0+-0++--0-000+0-+00+0+----000-000000-+00+-0++000++-00++-0-0";
       3: return "-+0++000000-0+0-+0---+-++00-+0++0+0+0+000-00-00-+00+-++000-+-0-++0-0++++0-00-0++00+0+00++-00+000+-000-0--+0000-0000--0+00000+--";
       4: return "+000--0000--++0-++++0-0++0+0-00-+0++00++-0++0+-+0-00+00-0--000-+-00+0000-0++-00000+-0-000000-00-+-++-+000-0+0+0+++-00--00+0+000";
       5: return "+000++0-0+0-00+-0-+0-00+0+0000+0+-0000++00+0+++++-+0-0+-0--+0++--000---0+000+0+0-+-000000+-+-0--00++000-00+00++-00--++-00-00000";
       6: return "0+-00+0-000-++0000---++000+0+-0-+00-+000--0-00--0--+++-+0-++00+-++0+00000+0-0+++-00+00+000-0000+00--+0++0+0+0-00-0-+-0+0++00000";
       7: return "++0000+000+00+--0+-++0-000--00+-0+00++000+++00+0+0-0-+-0-0+00+00+0++----+00++--+0+-0--+000000-0-0000-+0--00+00000+-++000-0-+0+0";
       8: return "+--000-0-0000+-00000+000000+--+-++0-0+0+00+-00+++0-++0-00+0-+000++0+++-0--0+0+-0--00-00+000-++0000+0++-+-00+0+0+--00--0-000+00+";
       9: return "--0+++0000+++----000+++0+-000+0+00+0+-++-0-0-0-0000+0-+0+-++00+--00+0-0++00-+00000+-0-+0-0+-+0-000--00-000-000000+00+00+-0+00++";
      10: return "-0-++00-++000++0-+00+-000000-000----+0+00+-0+000-0--++0-+0--+0+-+++++0000-0+0+-000+00+++-00-0+00+00+0-+0+0+0-00000--00+0000-+-0";
      11: return "--+00000+0--0000-0000+--0-000-+000+00-++00+0+00++0-00-0++++0-0++-0-+-000++-+00+-00-00-000+0+0+0++0+-00++-+---0+-0+0-000000++0+-";
      12: return "+0+00--00-+++0+0+0-000+-++-+-00-000000-0-+00000-++0-0000+00-+-000--0-00+00-0+-+0++0-++00++0+-00-0+0++0-0++++-0++--0000--000+000";
      13: return "0-00-++--00-++00+00-000++00--0-+-+000000-+-0+0+000+0---000--++0+--0-+0-0+-+++++0+00++0000-+0+0000+0+00-0+-0-+00-0+0-0++000+0000";
      14: return "000++0+0-+-0-00-0+0+0++0+--00+0000-000+00+00-+++0-0+00000+0++-+00++-0+-+++--0--00-0--000+-00+-0-+0+000++---0000++-000-0+00-+000";
      15: return "+0+-0-000++-+00000+00--0+-0000-0-000000+--0-+0+--++00+----++0+00+00+0-0-+-0-0+0+00+++000++00+0-+00--000-0++-+0--+00+000+0000++0";
      default: return "";
    endcase
  endfunction

  function automatic int chip(int code, int index);
    string text = code_text(code);
    case (text.getc(index))
      "+": return 1;
      "-": return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int template_tap(int code, int position);
    if ((position & 7) < 2) return chip(code, position >> 3);
    return 0;
  endfunction

  // code and sine table checks
  function automatic bit check_tables();
    bit ok = 1;
    for (int code = 0; code < CODE_COUNT; code++) begin
      string text = code_text(code);
      if (text.len() != CODE_CHIPS) begin
        $error("model: code %0d has %0d chips", code + 9, text.len());
        ok = 0;
        continue;
      end
      for (int index = 0; index < CODE_CHIPS; index++)
        if (text.getc(index) != "+" && text.getc(index) != "-" && text.getc(index) != "0") begin
          $error("model: code %0d chip %0d is not ternary", code + 9, index);
          ok = 0;
        end
      for (int shift = 1; shift < CODE_CHIPS; shift++) begin
        int sum = 0;
        for (int index = 0; index < CODE_CHIPS; index++)
          sum += chip(code, index) * chip(code, (index + shift) % CODE_CHIPS);
        if (sum != 0) begin
          $error("model: code %0d autocorrelation at shift %0d is %0d", code + 9, shift, sum);
          ok = 0;
          break;
        end
      end
    end
    for (int index = 0; index < 64; index++) begin
      int expected = int'($floor(127.0 * $sin(2.0 * 3.14159265358979 * (index + 0.5) / 256.0) + 0.5));
      if (SINE_TABLE[index] != expected) begin
        $error("model: sine entry %0d is %0d, expected %0d", index, SINE_TABLE[index], expected);
        ok = 0;
      end
    end
    return ok;
  endfunction

  // checked once, at time 0, before any window is modelled
  bit tables_ok = check_tables();

  // nco
  function automatic int nco_phase(int phase, int freq, longint n);
    return int'((longint'(phase) * 32 + n * longint'(freq)) & 64'hffff);
  endfunction

  function automatic int sin8(int x);
    int index = x & 63;
    case ((x >> 6) & 3)
      0: return SINE_TABLE[index];
      1: return SINE_TABLE[63 - index];
      2: return -SINE_TABLE[index];
      default: return -SINE_TABLE[63 - index];
    endcase
  endfunction

  function automatic int cos8(int x);
    return sin8((x + 64) & 255);
  endfunction

  function automatic void derotate(int sample_i, int sample_q, int theta, output int out_i, output int out_q);
    int x = (theta >> 8) & 255;
    int c = cos8(x);
    int s = sin8(x);
    out_i = (sample_i * c + sample_q * s + 2) >>> 2;
    out_q = (sample_q * c - sample_i * s + 2) >>> 2;
  endfunction

  // nb estimate word
  function automatic logic [63:0] nb_word(int anchor, int code, int freq, int phase, int sample, int delay);
    logic [63:0] word;
    word[63:58] = anchor[5:0];
    word[57:54] = code[3:0];
    word[53:38] = freq[15:0];
    word[37:27] = phase[10:0];
    word[26:24] = sample[2:0];
    word[23:0] = delay[23:0];
    return word;
  endfunction

  function automatic logic [63:0] result_word(int anchor, int status, bit gap, int peak, int magnitude_bits,
                                              logic [31:0] time_value);
    logic [63:0] word;
    word[63:58] = anchor[5:0];
    word[57:56] = status[1:0];
    word[55] = gap;
    word[54:47] = peak[7:0];
    word[46:32] = magnitude_bits[14:0];
    word[31:0] = time_value;
    return word;
  endfunction

  // first sample of a window, in stream index
  function automatic longint window_m0(logic [31:0] t_start, int sample);
    return 6 * longint'(t_start) + sample;
  endfunction

  function automatic logic [31:0] window_t_last(logic [31:0] t_start, int sample);
    return t_start + 32'((sample + WINDOW_SAMPLES - 1) / 6);
  endfunction

  // late (2) and overlap (3) results carry only the anchor and the start
  function automatic logic [63:0] miss_word(int anchor, int status, longint m0);
    return result_word(anchor, status, 0, 0, 0, 32'(16 * m0));
  endfunction

  class rxbb_window;
    int anchor;
    int code;
    int freq;
    int phase;
    int th_factor = 16;
    longint m0;
    bit gap;
    int sample_i [WINDOW_SAMPLES];
    int sample_q [WINDOW_SAMPLES];

    int fold_i [SYMBOL_SAMPLES];
    int fold_q [SYMBOL_SAMPLES];
    int cir_i [LAGS];
    int cir_q [LAGS];
    longint magnitude [LAGS];
    longint noise;
    longint threshold;
    int peak;
    int crossing;
    int first_path;
    int frac;
    int status;
    logic [63:0] result;

    function void set_estimate(logic [63:0] word);
      anchor = int'(word[63:58]);
      code = int'(word[57:54]);
      freq = int'($signed(word[53:38]));
      phase = int'(word[37:27]);
    endfunction

    function void run();
      int taps [SYMBOL_SAMPLES];
      longint time_units;

      // derotation and fold
      for (int p = 0; p < SYMBOL_SAMPLES; p++) begin
        fold_i[p] = 0;
        fold_q[p] = 0;
      end
      for (int n = 0; n < WINDOW_SAMPLES; n++) begin
        int y_i, y_q;
        derotate(sample_i[n], sample_q[n], nco_phase(phase, freq, n), y_i, y_q);
        fold_i[n % SYMBOL_SAMPLES] += y_i;
        fold_q[n % SYMBOL_SAMPLES] += y_q;
      end

      // correlation
      for (int p = 0; p < SYMBOL_SAMPLES; p++) taps[p] = template_tap(code, p);
      for (int lag = 0; lag < LAGS; lag++) begin
        int sum_i = 0, sum_q = 0;
        for (int p = 0; p < SYMBOL_SAMPLES; p++) begin
          int tap = taps[(p - lag + 64 + SYMBOL_SAMPLES) % SYMBOL_SAMPLES];
          if (tap != 0) begin
            sum_i += tap * fold_i[p];
            sum_q += tap * fold_q[p];
          end
        end
        cir_i[lag] = sum_i;
        cir_q[lag] = sum_q;
        magnitude[lag] = longint'(sum_i < 0 ? -sum_i : sum_i) + longint'(sum_q < 0 ? -sum_q : sum_q);
      end

      // peak, noise and threshold
      peak = 0;
      for (int lag = 1; lag < LAGS; lag++)
        if (magnitude[lag] > magnitude[peak]) peak = lag;
      noise = 0;
      for (int lag = 0; lag < 32; lag++) noise += magnitude[lag];
      noise = noise >> 5;
      threshold = (noise * th_factor) >> 2;

      // crossing and first path
      crossing = -1;
      for (int lag = 0; lag < LAGS; lag++)
        if (magnitude[lag] > threshold) begin
          crossing = lag;
          break;
        end
      frac = 0;
      if (crossing < 0) begin
        status = 1;
        first_path = peak;
      end else begin
        status = 0;
        first_path = LAGS - 1;
        for (int lag = crossing; lag < LAGS - 1; lag++)
          if (magnitude[lag] >= magnitude[lag + 1]) begin
            first_path = lag;
            break;
          end
        if (first_path != 0 && first_path != LAGS - 1) begin
          longint a = magnitude[first_path - 1];
          longint b = magnitude[first_path];
          longint c = magnitude[first_path + 1];
          longint den = 2 * b - a - c;
          longint num = c - a;
          if (den > 0) frac = int'(num < 0 ? -((8 * -num) / den) : (8 * num) / den);
        end
      end

      time_units = 16 * (m0 + first_path - 64) + frac;
      result = result_word(anchor, status, gap, peak, int'(magnitude[peak] >> 10), time_units[31:0]);
    endfunction
  endclass

  // memory self-test as software sees it
  localparam int MBIST_MACROS = 19;
  localparam int MBIST_TEST_EDGES = 20512;
  localparam int MBIST_REFUSED_EDGES = 16;
  localparam logic [3:0] MBIST_BUSY = 4'b0001;
  localparam logic [3:0] MBIST_DONE = 4'b0010;
  localparam logic [3:0] MBIST_FAILED = 4'b0100;
  localparam logic [3:0] MBIST_REFUSED = 4'b1000;

  function automatic int mbist_fold_bit(int set, int lane);
    return 6 * set + lane;
  endfunction

  function automatic int mbist_cir_bit(int slot);
    return 12 + slot;
  endfunction

  function automatic int mbist_context_bit(int word);
    return 16 + word;
  endfunction

  localparam int MBIST_RESULTS_BIT = 18;

  // The bench's macro models apply five faults to one macro of each kind, one fault a test, in the order fold
  // buffer (set 1, lane 2), CIR slot 1, context word B, results, and then one fault to every macro in test 21,
  // which only the solid background finds.
  // Tests count from 1 after power-on.
  localparam int MBIST_FAULTS_EACH = 5;
  localparam int MBIST_EVERY_TEST = 21;

  function automatic int mbist_fault_bit(int test);
    if (test < 1) return -1;
    case ((test - 1) / MBIST_FAULTS_EACH)
      0: return mbist_fold_bit(1, 2);
      1: return mbist_cir_bit(1);
      2: return mbist_context_bit(1);
      3: return MBIST_RESULTS_BIT;
      default: return -1;
    endcase
  endfunction

  function automatic string mbist_fault_name(int test);
    if (test == MBIST_EVERY_TEST) return "a word of all ones at address 9 stored with bit 0 clear";
    case ((test - 1) % MBIST_FAULTS_EACH)
      0: return "data bit 5 stuck at 0";
      1: return "data bit 11 stuck at 1";
      2: return "address bit 3 stuck at 0";
      3: return "bit 7 coupled from address 9 to 3";
      default: return "bit 7 coupled from address 3 to 9";
    endcase
  endfunction

  // registers that a test request, a test, or a reset leave or clear
  class rxbb_registers;
    bit irq_enable;
    int fe_gain;
    int th_factor = 16;
    int nb_drops;
    int res_lost;
    int res_write;
    int res_read;
    logic [3:0] cir_status;
    logic [63:0] pending;
    logic [3:0] mbist_status;
    logic [18:0] mbist_fail;

    function rxbb_registers copy();
      copy = new;
      copy.irq_enable = irq_enable;
      copy.fe_gain = fe_gain;
      copy.th_factor = th_factor;
      copy.nb_drops = nb_drops;
      copy.res_lost = res_lost;
      copy.res_write = res_write;
      copy.res_read = res_read;
      copy.cir_status = cir_status;
      copy.pending = pending;
      copy.mbist_status = mbist_status;
      copy.mbist_fail = mbist_fail;
    endfunction

    function int res_count();
      return (res_write - res_read) & 511;
    endfunction

    // a request is ignored while busy, else refused or started; a refusal changes nothing else
    function void mbist_request(bit idle);
      if (mbist_status[0]) return;
      mbist_status = idle ? MBIST_BUSY : MBIST_REFUSED;
      mbist_fail = '0;
    endfunction

    // a test clears the ring, the CIR status and the anchors, and keeps every other register
    function void mbist_end(logic [18:0] fail_bits);
      mbist_status = MBIST_DONE | (fail_bits != '0 ? MBIST_FAILED : 4'b0);
      mbist_fail = fail_bits;
      res_write = 0;
      res_read = 0;
      cir_status = '0;
      pending = '0;
    endfunction

    function void main_reset();
      fe_gain = 0;
      th_factor = 16;
      nb_drops = 0;
      res_lost = 0;
      res_write = 0;
      res_read = 0;
      cir_status = '0;
      pending = '0;
      mbist_status = '0;
      mbist_fail = '0;
    endfunction

    function void apb_reset();
      irq_enable = 0;
    endfunction
  endclass

endpackage
