// =============================================================================
// path_outstanding.sv    Local outstanding count of each candidate path
// =============================================================================

module path_outstanding #(
  parameter int PATHS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Grants from the grant registers
  input  logic [1:0]            granted_valid,
  input  logic [1:0][3:0]       granted_path,

  // Acknowledges after the west register
  input  logic                  arrival_valid,
  input  logic [3:0]            arrival_path,
  input  logic [3:0]            arrival_count,
  output logic                  arrival_underflow,

  // Configuration
  input  logic [2:0]            local_weight,
  input  logic [5:0]            nonmin_penalty,
  input  logic [PATHS-1:0]      nonmin_mask,

  // Local part of each path's score
  output logic [PATHS-1:0][8:0] local_term
);

  logic [PATHS-1:0] underflow;

  for (genvar p = 0; p < PATHS; p++) begin : path

    logic [7:0] count;
    logic [1:0] granted;
    logic [3:0] acknowledged;
    logic [8:0] raised;
    logic [9:0] difference;
    logic [7:0] count_next;
    logic       count_enable;
    logic       count_clock;

    assign granted = 2'(granted_valid[0] && granted_path[0] == 4'(p)) + 2'(granted_valid[1] && granted_path[1] == 4'(p));
    assign acknowledged = (arrival_valid && arrival_path == 4'(p)) ? arrival_count : 4'd0;

    // Grants and an acknowledge of one cycle apply together
    assign raised = {1'b0, count} + {7'd0, granted};
    assign difference = {1'b0, raised} - {6'd0, acknowledged};
    assign underflow[p] = raised < {5'd0, acknowledged};

    always_comb begin
      if (underflow[p]) begin
        count_next = 8'd0;
      end
      else if (difference > 10'd255) begin
        count_next = 8'd255;
      end
      else begin
        count_next = difference[7:0];
      end
    end

    assign count_enable = reset || granted != 2'd0 || acknowledged != 4'd0;

    clock_gate count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    // The count limited to 63 is kept beside it for the local term
    logic [5:0] limited;

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count <= '0;
        limited <= '0;
      end
      else begin
        count <= count_next;
        limited <= (count_next > 8'd63) ? 6'd63 : count_next[5:0];
      end
    end

    // Local term of the score, product and sum in separate cycles. The
    // penalty is registered beside the product, so that both come from the
    // configuration of one cycle.
    logic [8:0] weighted;
    logic [5:0] penalty;
    logic [8:0] term;

    always_ff @(posedge clk) begin
      weighted <= {6'd0, local_weight} * {3'd0, limited};
      penalty <= nonmin_mask[p] ? nonmin_penalty : 6'd0;
      term <= weighted + {3'd0, penalty};
    end

    assign local_term[p] = term;
  end

  assign arrival_underflow = underflow != '0;

  // Acknowledges reach one path only
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(underflow));

endmodule
