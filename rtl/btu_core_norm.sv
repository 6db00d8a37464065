// Common shift of a group of values so that the largest fills a narrower signed width.
module btu_core_norm #(
  parameter int WIDTH_IN = 21,
  parameter int WIDTH_OUT = 18,
  parameter int COUNT = 3
) (
  input  logic                         clk,
  input  logic signed [WIDTH_IN-1:0]   value [COUNT],
  output logic signed [WIDTH_OUT-1:0]  normal [COUNT],     // one edge after value
  output logic signed [7:0]            shift               // normal = value * 2^shift
);

  logic [WIDTH_IN-2:0]        merged;
  logic [5:0]                 lead;

  // LEADING ONE
  // lead is one more than the position of the leading significant bit, zero when there is none.
  always_comb begin
    merged = '0;
    for (int i = 0; i < COUNT; i++) begin
      merged = merged | (value[i][WIDTH_IN-2:0] ^ {(WIDTH_IN-1){value[i][WIDTH_IN-1]}});
    end
    lead = '0;
    for (int b = 0; b < WIDTH_IN - 1; b++) begin
      if (merged[b]) begin
        lead = 6'(b + 1);
      end
    end
  end

  // SHIFT
  // Below the value sit WIDTH_OUT - 1 zeros, so one right shift by lead covers both directions.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      normal[i] <= WIDTH_OUT'({value[i], {(WIDTH_OUT-1){1'b0}}} >> lead);
    end
    shift <= 8'(WIDTH_OUT - 1) - 8'(lead);
  end

endmodule
