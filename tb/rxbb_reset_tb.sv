`timescale 1ns / 1ps

module rxbb_reset_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TIME = 16'h0100;
  localparam logic [15:0] ADDR_RES_COUNT = 16'h0124;
  localparam logic [31:0] ID_VALUE = 32'h52584242;

  logic clk = 0;
  logic rst_n = 0;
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
  wire nb_ready;
  wire fe_rx_en;
  wire [5:0] fe_gain;
  wire [15:0] scan_out;

  rxbb dut (
    .adc_i('0),
    .adc_q('0),
    .adc_valid(1'b0),
    .fe_rx_en(fe_rx_en),
    .fe_gain(fe_gain),
    .nb_valid(1'b0),
    .nb_data('0),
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
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  initial forever #3.0048 clk = ~clk;
  initial begin
    #7.3;
    forever #15.625 apb_clk = ~apb_clk;
  end

  // outputs known from this many clk cycles after the later reset release
  int known_after = 16;
  localparam int RESET_CYCLES = 40;
  int hold_cycles = 300;
  int errors = 0;

  // clk cycles counted from the release of both resets, negative before
  longint cycle = -RESET_CYCLES - 1;
  longint last_unknown = cycle;
  bit released = 0;

  wire [58:0] outputs = {nb_ready, fe_rx_en, fe_gain, apb_ready, apb_slverr, apb_rdata, irq, scan_out};


  always @(posedge clk) cycle++;

  // sample away from both clocks' rising edges
  task automatic sample(string clock);
    if (!$isunknown(outputs)) return;
    last_unknown = cycle;
    if (released && cycle >= known_after) begin
      errors++;
      if (errors <= 4)
        $display("ERROR %0t cycle %0d (%s): unknown output nb_ready=%b fe_rx_en=%b fe_gain=%b apb_ready=%b apb_slverr=%b apb_rdata=%h irq=%b scan_out=%h",
                 $time, cycle, clock, nb_ready, fe_rx_en, fe_gain, apb_ready, apb_slverr, apb_rdata, irq, scan_out);
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge apb_clk) sample("apb_clk");

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waits = 0;
    @(negedge apb_clk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = address;
    @(negedge apb_clk);
    apb_enable = 1;
    forever begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1) break;
      if (++waits > 64) begin
        errors++;
        $display("ERROR %0t: no apb_ready for the read of %h (apb_ready=%b)", $time, address, apb_ready);
        break;
      end
    end
    data = apb_rdata;
    error = apb_slverr;
    @(negedge apb_clk);
    apb_sel = 0;
    apb_enable = 0;
    $display("READ %0t cycle %0d: %h = %h slverr %b", $time, cycle, address, data, error);
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    longint last_read;

    void'($value$plusargs("known_after=%d", known_after));

    // resets held with both clocks running, then released
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    @(negedge apb_clk);
    apb_rst_n = 1;
    @(negedge clk);
    released = 1;
    cycle = 0;
    $display("RESET %0t: both resets released", $time);

    // first access of each domain
    repeat (known_after) @(posedge clk);
    apb_read(ADDR_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      errors++;
      $display("ERROR: ID read %h slverr %b", data, error);
    end
    apb_read(ADDR_TIME, data, error);
    if ($isunknown({data, error})) begin
      errors++;
      $display("ERROR: first main-domain read unknown");
    end
    for (int poll = 0; poll < 50; poll++) begin
      apb_read(ADDR_STATUS, data, error);
      if (data[1] === 1'b0) break;
    end
    if (data[1] !== 1'b0) begin
      errors++;
      $display("ERROR: STATUS.MAIN_RESET still set");
    end
    apb_read(ADDR_TIME, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      errors++;
      $display("ERROR: TIME read %h slverr %b", data, error);
    end
    apb_read(ADDR_RES_COUNT, data, error);
    if (data !== 32'd0 || error !== 1'b0) begin
      errors++;
      $display("ERROR: RES_COUNT read %h slverr %b", data, error);
    end
    last_read = cycle;

    while (cycle < last_read + hold_cycles || cycle < known_after + 2 * hold_cycles) @(posedge clk);
    @(negedge apb_clk);

    $display("FIGURE outputs_known_cycle %0d", last_unknown + 1);
    $display("FIGURE checked_cycles %0d", cycle - known_after);
    if (errors == 0 && last_unknown < known_after) begin
      $display("RESET CHECK PASS: every output known from cycle %0d, checked to cycle %0d", last_unknown + 1, cycle);
      $finish(0);
    end
    $display("RESET CHECK FAIL: %0d errors, an output unknown at cycle %0d", errors, last_unknown);
    $fatal(1, "reset check failed");
  end

  initial begin
    #100000;
    $display("RESET CHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
