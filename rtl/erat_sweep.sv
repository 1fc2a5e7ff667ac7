module erat_sweep
  import erat_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic clock,
  input logic reset,
  input logic segment_inval_valid,
  output logic segment_inval_ready,
  input segment_t segment_inval_data,
  output logic segment_inval_done,
  output logic filter_loaded,
  output segment_t filter,
  output logic segment_accept,
  input logic backtag_busy,
  output logic sweep_read,
  output logic [7:0] sweep_set,
  input logic [63:0] backtag_read_data,
  output logic sweep_clear,
  output logic [7:0] clear_set,
  output logic [WAYS-1:0] clear_mask
);

  logic out_of_reset;
  logic load;
  logic sweeping;
  logic [1:0] tail;

  // the source holds valid from the loading edge, so ready alone marks the accepting edge
  assign load = segment_inval_valid & ~filter_loaded & out_of_reset;
  assign segment_accept = segment_inval_ready;
  assign sweep_read = sweeping & ~backtag_busy;

  // the edge that ends the reset loads nothing, as the other channels' readies are still low before it
  always_ff @(posedge clock) begin
    if (reset) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      filter_loaded <= 1'b0;
      segment_inval_ready <= 1'b0;
      sweeping <= 1'b0;
      sweep_set <= 8'd0;
      sweep_clear <= 1'b0;
      tail <= 2'b00;
      segment_inval_done <= 1'b0;
    end else begin
      segment_inval_ready <= load;
      sweep_clear <= sweep_read;
      tail <= {tail[0], sweep_clear & (clear_set == 8'd255)};
      segment_inval_done <= tail[1];
      if (load) begin
        filter_loaded <= 1'b1;
      end else if (tail[1]) begin
        filter_loaded <= 1'b0;
      end
      if (segment_accept) begin
        sweeping <= 1'b1;
        sweep_set <= 8'd0;
      end else if (sweep_read) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      filter <= segment_inval_data;
    end
    clear_set <= sweep_set;
  end

  // clear matching ways one edge after each read
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign clear_mask[w] = backtag_read_data[8*w+:8] == filter;
  end

endmodule
