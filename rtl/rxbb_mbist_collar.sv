module rxbb_mbist_collar #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256,
  parameter int PORTS = 1,
  parameter int GROUP = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  logic [15:0]              command,
  input  logic [WIDTH-1:0]         capture,
  output logic                     function_hold,
  output logic                     bist_enable,
  output logic                     bist_memory_enable,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [$clog2(DEPTH)-1:0] bist_address,
  output logic [WIDTH-1:0]         bist_data,
  output logic                     fail
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  // command fields
  logic       command_hold;
  logic       command_enable;
  logic       command_read;
  logic       command_write;
  logic [1:0] command_group;
  logic       command_checker;
  logic       command_value;
  logic [7:0] command_address;
  logic       in_range;
  logic       selected;

  assign command_hold = command[15];
  assign command_enable = command[14];
  assign command_read = command[13];
  assign command_write = command[12];
  assign command_group = command[11:10];
  assign command_checker = command[9];
  assign command_value = command[8];
  assign command_address = command[7:0];

  // a 64-word macro sits out the upper addresses of each element
  if (DEPTH < 256) begin : g_short
    assign in_range = command_address[7:ADDRESS_WIDTH] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  assign selected = (command_group == 2'(GROUP)) & in_range;

  // BIST_MEN falls at the first reset edge and BIST_EN two edges later
  logic [1:0] reset_seen;
  logic       enable_register;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset};
  end

  always_ff @(posedge clk) begin
    if (reset_seen[1]) begin
      enable_register <= 1'b0;
      function_hold <= 1'b0;
    end else if (!reset && !reset_seen[0]) begin
      enable_register <= command_enable;
      function_hold <= command_hold;
    end
  end

  // scan shift loads random data into the enable register, so test_mode keeps it off the macro
  assign bist_enable = enable_register & ~test_mode;

  // access registers at the macro pins
  logic data_even;
  logic data_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_write <= command_write & selected;
      bist_read <= command_read & selected;
    end
  end

  if (PORTS == 1) begin : g_single
    always_ff @(posedge clk) begin
      if (reset)
        bist_memory_enable <= 1'b0;
      else
        bist_memory_enable <= (command_read | command_write) & selected;
    end
  end else begin : g_dual
    assign bist_memory_enable = bist_write;
  end

  // checkerboard bit i at address a is (i + a) mod 2
  always_ff @(posedge clk) begin
    bist_address <= command_address[ADDRESS_WIDTH-1:0];
    data_even <= command_value ^ (command_checker & command_address[0]);
    data_odd <= command_value ^ (command_checker & ~command_address[0]);
  end

  assign bist_data = {(WIDTH / 2){data_odd, data_even}};

  // expected word, in step with the macro and then with its capture register
  logic issued;
  logic issued_even;
  logic issued_odd;
  logic captured;
  logic captured_even;
  logic captured_odd;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      captured <= 1'b0;
    end else begin
      issued <= bist_read;
      captured <= issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_even <= data_even;
    issued_odd <= data_odd;
    captured_even <= issued_even;
    captured_odd <= issued_odd;
  end

  assign mismatch = capture != {(WIDTH / 2){captured_odd, captured_even}};

  // sticky from the first guard cycle of a test to the next test
  always_ff @(posedge clk) begin
    if (reset)
      fail <= 1'b0;
    else if (command_hold && !function_hold)
      fail <= 1'b0;
    else if (captured && mismatch)
      fail <= 1'b1;
  end

endmodule
