`timescale 1ns / 1ps

// One SRAM port pair behind the BIST multiplexer. A fault of the plan is applied to the macro whose instance path
// holds CHOSEN, during the self-test numbered FIRST_TEST + fault since power-on, when +mbist_faults is given. In test
// EVERY_TEST every macro stores a word of all ones at address 9 with bit 0 clear, a fault that only the solid
// background finds, so that a collar whose background is wrong passes that test. With +bist_en_early the chosen macro
// of the plan that starts at test 1 sees BIST_EN of port A high for one period of its clock in the power-on reset,
// which must count no test.
module rxbb_sram_core #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDR_BITS = 8,
  parameter int FIRST_TEST = 1,
  parameter string CHOSEN = ""
) (
  input a_clk,
  input a_men,
  input a_wen,
  input a_ren,
  input [ADDR_BITS-1:0] a_addr,
  input [BITS-1:0] a_din,
  input [BITS-1:0] a_bm,
  output logic [BITS-1:0] a_dout,
  input a_bist_clk,
  input a_bist_en,
  input a_bist_men,
  input a_bist_wen,
  input a_bist_ren,
  input [ADDR_BITS-1:0] a_bist_addr,
  input [BITS-1:0] a_bist_din,
  input [BITS-1:0] a_bist_bm,
  input b_clk,
  input b_men,
  input b_wen,
  input b_ren,
  input [ADDR_BITS-1:0] b_addr,
  input [BITS-1:0] b_din,
  input [BITS-1:0] b_bm,
  output logic [BITS-1:0] b_dout,
  input b_bist_clk,
  input b_bist_en,
  input b_bist_men,
  input b_bist_wen,
  input b_bist_ren,
  input [ADDR_BITS-1:0] b_bist_addr,
  input [BITS-1:0] b_bist_din,
  input [BITS-1:0] b_bist_bm
);

  localparam int STUCK_ZERO_BIT = 5;
  localparam int STUCK_ONE_BIT = 11;
  localparam int STUCK_ADDRESS_BIT = 3;
  localparam int COUPLING_BIT = 7;
  localparam int LOW_ADDRESS = 3;
  localparam int HIGH_ADDRESS = 9;
  localparam int EVERY_TEST = 21;

  logic [BITS-1:0] memory [WORDS];

  // BIST_EN of port A as the macro sees it, with the pulse of +bist_en_early
  logic a_early = 1'b0;
  wire a_en = a_bist_en | a_early;

  // bist multiplexer
  wire a_sel_clk = a_en ? a_bist_clk : a_clk;
  wire a_sel_men = a_en ? a_bist_men : a_men;
  wire a_sel_wen = a_en ? a_bist_wen : a_wen;
  wire a_sel_ren = a_en ? a_bist_ren : a_ren;
  wire [ADDR_BITS-1:0] a_sel_addr = a_en ? a_bist_addr : a_addr;
  wire [BITS-1:0] a_sel_din = a_en ? a_bist_din : a_din;
  wire [BITS-1:0] a_sel_bm = a_en ? a_bist_bm : a_bm;
  wire b_sel_clk = b_bist_en ? b_bist_clk : b_clk;
  wire b_sel_men = b_bist_en ? b_bist_men : b_men;
  wire b_sel_wen = b_bist_en ? b_bist_wen : b_wen;
  wire b_sel_ren = b_bist_en ? b_bist_ren : b_ren;
  wire [ADDR_BITS-1:0] b_sel_addr = b_bist_en ? b_bist_addr : b_addr;
  wire [BITS-1:0] b_sel_din = b_bist_en ? b_bist_din : b_din;
  wire [BITS-1:0] b_sel_bm = b_bist_en ? b_bist_bm : b_bm;

  // fault plan
  bit faults_on = 0;
  bit chosen = 0;
  bit early_on = 0;
  int a_edges = 0;
  int tests = 0;
  bit settled = 0;
  bit a_armed = 0;
  logic a_en_last = 1'b0;

  initial begin
    string path = $sformatf("%m");
    faults_on = $test$plusargs("mbist_faults");
    for (int k = 0; k + CHOSEN.len() <= path.len(); k++)
      if (CHOSEN.len() > 0 && path.substr(k, k + CHOSEN.len() - 1) == CHOSEN) chosen = 1;
    early_on = chosen && FIRST_TEST == 1 && $test$plusargs("bist_en_early");
  end

  // power-on edges of the port's clock. The bench holds rst_n low for its first 16 clk edges or more, and the reset
  // lowers the collar's BIST_EN by the sixth, so the count and the rules start at the first quiet edge from the
  // twelfth on. The model reads no reset of its own, because sign-off also elaborates it alone. The early BIST_EN of
  // +bist_en_early lies on the eighth and ninth edges, inside the reset and before the count starts.
  always @(posedge a_clk)
    if (a_edges < 12) begin
      a_edges++;
      a_early <= early_on && a_edges == 8;
      settled <= a_edges == 12;
    end

  function automatic int fault();
    if (!faults_on || !a_en) return -1;
    if (tests == EVERY_TEST) return 5;
    if (!chosen || tests < FIRST_TEST || tests > FIRST_TEST + 4) return -1;
    return tests - FIRST_TEST;
  endfunction

  function automatic logic [ADDR_BITS-1:0] decode(logic [ADDR_BITS-1:0] address);
    if (fault() == 2) address[STUCK_ADDRESS_BIT] = 1'b0;
    return address;
  endfunction

  function automatic logic [BITS-1:0] cells(logic [BITS-1:0] data);
    if (fault() == 0) data[STUCK_ZERO_BIT] = 1'b0;
    if (fault() == 1) data[STUCK_ONE_BIT] = 1'b1;
    return data;
  endfunction

  function automatic logic [BITS-1:0] pattern(logic [ADDR_BITS-1:0] address, logic [BITS-1:0] data);
    if (fault() == 5 && address == ADDR_BITS'(HIGH_ADDRESS) && data === '1) data[0] = 1'b0;
    return data;
  endfunction

  // a rising write of the coupling bit at the aggressor sets it at the victim
  function automatic int victim(logic [ADDR_BITS-1:0] address, logic [BITS-1:0] old_word, logic [BITS-1:0] new_word);
    if (old_word[COUPLING_BIT] !== 1'b0 || new_word[COUPLING_BIT] !== 1'b1) return -1;
    if (fault() == 3 && address == ADDR_BITS'(HIGH_ADDRESS)) return LOW_ADDRESS;
    if (fault() == 4 && address == ADDR_BITS'(LOW_ADDRESS)) return HIGH_ADDRESS;
    return -1;
  endfunction

  // operations
  always @(posedge a_sel_clk) begin
    logic [ADDR_BITS-1:0] address;
    logic [BITS-1:0] word;
    int coupled;
    address = decode(a_sel_addr);
    if (a_sel_men === 1'b1 && a_sel_wen === 1'b1) begin
      word = pattern(address, cells((memory[address] & ~a_sel_bm) | (a_sel_din & a_sel_bm)));
      coupled = victim(address, memory[address], word);
      memory[address] <= word;
      if (coupled >= 0) memory[coupled][COUPLING_BIT] <= 1'b1;
      if (a_sel_ren === 1'b1) a_dout <= word;
    end else if (a_sel_men === 1'b1 && a_sel_ren === 1'b1) begin
      a_dout <= cells(memory[address]);
    end
  end

  always @(posedge b_sel_clk) begin
    logic [ADDR_BITS-1:0] address;
    logic [BITS-1:0] word;
    int coupled;
    address = decode(b_sel_addr);
    if (b_sel_men === 1'b1 && b_sel_wen === 1'b1) begin
      word = pattern(address, cells((memory[address] & ~b_sel_bm) | (b_sel_din & b_sel_bm)));
      coupled = victim(address, memory[address], word);
      memory[address] <= word;
      if (coupled >= 0) memory[coupled][COUPLING_BIT] <= 1'b1;
      if (b_sel_ren === 1'b1) b_dout <= word;
    end else if (b_sel_men === 1'b1 && b_sel_ren === 1'b1) begin
      b_dout <= cells(memory[address]);
    end
  end

  // one test per rise of BIST_EN from the first quiet edge once settled
  always @(posedge a_sel_clk) begin
    if (a_armed && a_en === 1'b1 && a_en_last === 1'b0) tests++;
    a_en_last = a_en;
    if (settled && a_en === 1'b0 && a_men === 1'b0 && a_bist_men === 1'b0) a_armed = 1;
  end

  // pin rules
  rxbb_sram_rules #(.NAME("A")) u_rules_a (
    .clk(a_sel_clk), .settled(settled), .bist_en(a_en), .men(a_men), .bist_men(a_bist_men)
  );
  rxbb_sram_rules #(.NAME("B")) u_rules_b (
    .clk(b_sel_clk), .settled(settled), .bist_en(b_bist_en), .men(b_men), .bist_men(b_bist_men)
  );

endmodule

// No access at the two clock edges before and the two after a change of BIST_EN, and the functional MEN low while
// BIST_EN is high. The clock may be gated, so the edges are counted in periods of the clock, which is taken as the
// shortest time seen between two edges. The rules start at the first edge with the port quiet once the power-on reset
// has reached the collar (settled), since a random start can show a quiet port and then a change of BIST_EN before
// that, and they stay on through later resets.
module rxbb_sram_rules #(
  parameter string NAME = "A"
) (
  input clk,
  input settled,
  input bist_en,
  input men,
  input bist_men
);

  bit armed = 0;
  realtime period = 0;
  realtime last_edge = -1;
  realtime last_access = -1;
  realtime change_time = -1;

  always @(posedge clk) begin
    logic access;
    access = bist_en ? bist_men : men;
    if (last_edge >= 0 && (period == 0 || $realtime - last_edge < period)) period = $realtime - last_edge;
    last_edge = $realtime;
    if (!armed && settled && bist_en === 1'b0 && men === 1'b0 && bist_men === 1'b0) armed = 1;
    if (armed) begin
      if ($isunknown({bist_en, access})) $error("%m: port %s BIST_EN or its access unknown", NAME);
      if (bist_en === 1'b1 && men !== 1'b0) $error("%m: port %s MEN high while BIST_EN is high", NAME);
      if (access !== 1'b0) begin
        if (change_time >= 0 && $realtime < change_time + 2.5 * period)
          $error("%m: port %s accessed %0.1f periods after BIST_EN changed to %0d", NAME,
                 ($realtime - change_time) / period, bist_en);
        last_access = $realtime;
      end
    end
  end

  // BIST_EN changes just after the edge that launches it, which is the last edge before the change
  always @(bist_en)
    if (armed) begin
      change_time = $realtime;
      if (last_access >= 0 && last_access > $realtime - 1.5 * period)
        $error("%m: port %s accessed %0.1f periods before BIST_EN changed to %0d", NAME,
               ($realtime - last_access) / period, bist_en);
    end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  rxbb_sram_core #(
    .WORDS(256), .BITS(32), .ADDR_BITS(8), .FIRST_TEST(1), .CHOSEN("g_lane[2].u_fold_lane.u_ram_set1.u_macro")
  ) u_core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN), .a_bm(A_BM),
    .a_dout(A_DOUT), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
    .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR), .a_bist_din(A_BIST_DIN),
    .a_bist_bm(A_BIST_BM),
    .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN), .b_addr(B_ADDR), .b_din(B_DIN), .b_bm(B_BM),
    .b_dout(B_DOUT), .b_bist_clk(B_BIST_CLK), .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN),
    .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN), .b_bist_addr(B_BIST_ADDR), .b_bist_din(B_BIST_DIN),
    .b_bist_bm(B_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [47:0] A_DIN,
  input A_DLY,
  output [47:0] A_DOUT,
  input [47:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [47:0] A_BIST_DIN,
  input [47:0] A_BIST_BM
);

  wire [47:0] unused;

  rxbb_sram_core #(
    .WORDS(256), .BITS(48), .ADDR_BITS(8), .FIRST_TEST(6), .CHOSEN("g_slot[1].u_ram.u_macro")
  ) u_core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN), .a_bm(A_BM),
    .a_dout(A_DOUT), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
    .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR), .a_bist_din(A_BIST_DIN),
    .a_bist_bm(A_BIST_BM),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr(8'd0), .b_din(48'd0), .b_bm(48'd0),
    .b_dout(unused), .b_bist_clk(1'b0), .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0),
    .b_bist_ren(1'b0), .b_bist_addr(8'd0), .b_bist_din(48'd0), .b_bist_bm(48'd0)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [5:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [5:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  wire [63:0] unused;

  rxbb_sram_core #(
    .WORDS(64), .BITS(64), .ADDR_BITS(6), .FIRST_TEST(11), .CHOSEN("u_sched.u_ram_word_b.u_macro")
  ) u_core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN), .a_bm(A_BM),
    .a_dout(A_DOUT), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
    .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR), .a_bist_din(A_BIST_DIN),
    .a_bist_bm(A_BIST_BM),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr(6'd0), .b_din(64'd0), .b_bm(64'd0),
    .b_dout(unused), .b_bist_clk(1'b0), .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0),
    .b_bist_ren(1'b0), .b_bist_addr(6'd0), .b_bist_din(64'd0), .b_bist_bm(64'd0)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  wire [63:0] unused;

  rxbb_sram_core #(
    .WORDS(256), .BITS(64), .ADDR_BITS(8), .FIRST_TEST(16), .CHOSEN("u_results.u_ram.u_macro")
  ) u_core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR), .a_din(A_DIN), .a_bm(A_BM),
    .a_dout(A_DOUT), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
    .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR), .a_bist_din(A_BIST_DIN),
    .a_bist_bm(A_BIST_BM),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr(8'd0), .b_din(64'd0), .b_bm(64'd0),
    .b_dout(unused), .b_bist_clk(1'b0), .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0),
    .b_bist_ren(1'b0), .b_bist_addr(8'd0), .b_bist_din(64'd0), .b_bist_bm(64'd0)
  );

endmodule
