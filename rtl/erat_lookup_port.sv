module erat_lookup_port
  import erat_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic clock,
  input logic reset,
  input logic req_valid,
  output logic req_ready,
  input lookup_request_t req_data,
  output logic rsp_valid,
  output lookup_result_t rsp_data,
  input logic lookup_stall,
  output logic request_valid,
  output page_t request_page,
  input logic [WAYS-1:0] way_hit,
  input logic [WAYS-1:0] way_parity_error,
  input translation_t [WAYS/2-1:0] candidate,
  output logic miss_valid,
  output page_t result_page,
  output logic [1:0] result_access,
  output logic [7:0] update_set,
  output logic hit_valid,
  output logic [2:0] hit_way,
  output logic parity_valid
);

  logic [3:1] stage_valid;
  page_t stage_page [1:3];
  logic [1:0] stage_access [1:3];
  logic any_hit;
  logic any_parity_error;
  logic lookup_hit;
  logic [2:0] encoded_way;
  translation_t merged;

  // request register beside the pins
  always_ff @(posedge clock) begin
    if (reset) begin
      req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      req_ready <= ~lookup_stall;
      request_valid <= req_valid & req_ready;
    end
  end

  logic [1:0] request_access;

  always_ff @(posedge clock) begin
    request_page.ea <= req_data.ea[63:12];
    request_page.thread <= req_data.thread;
    request_page.partition <= req_data.partition;
    request_access <= req_data.access;
  end

  // request fields follow the lookup to the result edge
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], request_valid};
    end
  end

  always_ff @(posedge clock) begin
    stage_page[1] <= request_page;
    stage_access[1] <= request_access;
    for (int i = 2; i <= 3; i++) begin
      stage_page[i] <= stage_page[i-1];
      stage_access[i] <= stage_access[i-1];
    end
  end

  // merge of the compare slices
  assign any_hit = |way_hit;
  assign any_parity_error = |way_parity_error;
  assign lookup_hit = any_hit & ~any_parity_error;

  always_comb begin
    encoded_way = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      encoded_way = encoded_way | ({3{way_hit[w]}} & 3'(w));
    end
  end

  always_comb begin
    merged = '0;
    for (int k = 0; k < WAYS / 2; k++) begin
      merged = merged | candidate[k];
    end
  end

  // result register
  always_ff @(posedge clock) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      miss_valid <= 1'b0;
      hit_valid <= 1'b0;
      parity_valid <= 1'b0;
    end else begin
      rsp_valid <= stage_valid[3];
      miss_valid <= stage_valid[3] & ~lookup_hit;
      hit_valid <= stage_valid[3] & lookup_hit;
      parity_valid <= stage_valid[3] & any_parity_error;
    end
  end

  always_ff @(posedge clock) begin
    if (lookup_hit) begin
      rsp_data.hit <= 1'b1;
      rsp_data.way <= encoded_way;
      rsp_data.translation <= merged;
    end else begin
      rsp_data <= '0;
    end
    result_page <= stage_page[3];
    result_access <= stage_access[3];
    hit_way <= encoded_way;
  end

  assign update_set = result_page.ea[7:0];

endmodule
