module rop_handshake_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "port"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             waiting;
  logic [WIDTH-1:0] held_payload;

  initial begin
    errors = 0;
    waiting = 1'b0;
    held_payload = '0;
  end

  // a beat offered and not taken must be offered again unchanged
  always @(posedge clk) begin
    if (enable && waiting) begin
      if (valid !== 1'b1) begin
        $display("ERROR %0t %s: valid dropped before the transfer", $realtime, NAME);
        errors = errors + 1;
      end else if (payload !== held_payload) begin
        $display("ERROR %0t %s: payload changed while waiting for ready", $realtime, NAME);
        errors = errors + 1;
      end
    end
    waiting = enable && valid === 1'b1 && ready !== 1'b1;
    held_payload = payload;
  end

endmodule
