module erat_config (
  input logic clock,
  input logic reset,
  input logic config_write,
  input logic config_read,
  input logic [7:0] config_number,
  input logic [3:0] config_value,
  input logic parity0_error,
  input logic parity1_error,
  input logic [9:0] selector,
  output logic [1:0] mode,
  output logic [3:0] leader,
  output logic reply_valid,
  output logic [7:0] reply_number,
  output logic [15:0] reply_value,
  input logic reply_taken
);

  logic [15:0] parity_count0;
  logic [15:0] parity_count1;
  logic [15:0] read_value;
  logic clear0;
  logic clear1;

  // registers 0 to 3, a write to a counter clears it
  assign clear0 = config_write & (config_number == 8'd2);
  assign clear1 = config_write & (config_number == 8'd3);

  always_ff @(posedge clock) begin
    if (reset) begin
      mode <= 2'd0;
      leader <= 4'd0;
      parity_count0 <= 16'd0;
      parity_count1 <= 16'd0;
    end else begin
      if (config_write && config_number == 8'd0) begin
        mode <= config_value[1:0];
      end
      if (config_write && config_number == 8'd1) begin
        leader <= config_value;
      end
      if (clear0) begin
        parity_count0 <= 16'd0;
      end else if (parity0_error && parity_count0 != 16'hffff) begin
        parity_count0 <= parity_count0 + 16'd1;
      end
      if (clear1) begin
        parity_count1 <= 16'd0;
      end else if (parity1_error && parity_count1 != 16'hffff) begin
        parity_count1 <= parity_count1 + 16'd1;
      end
    end
  end

  // replies
  always_comb begin
    case (config_number)
      8'd0: read_value = {14'd0, mode};
      8'd1: read_value = {12'd0, leader};
      8'd2: read_value = parity_count0;
      8'd3: read_value = parity_count1;
      8'd4: read_value = {6'd0, selector};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else if (config_read) begin
      reply_valid <= 1'b1;
    end else if (reply_taken) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (config_read) begin
      reply_number <= config_number;
      reply_value <= read_value;
    end
  end

endmodule
