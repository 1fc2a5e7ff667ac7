`timescale 1ns / 1ps

module erat_fourstate_tb;

  localparam int WAYS = 8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic lookup0_req_valid = 1'b0;
  logic lookup0_req_ready;
  logic [75:0] lookup0_req_data = 'x;
  logic lookup0_rsp_valid;
  logic [55:0] lookup0_rsp_data;
  logic lookup1_req_valid = 1'b0;
  logic lookup1_req_ready;
  logic [75:0] lookup1_req_data = 'x;
  logic lookup1_rsp_valid;
  logic [55:0] lookup1_rsp_data;
  logic segment_inval_valid = 1'b0;
  logic segment_inval_ready;
  logic [7:0] segment_inval_data = 'x;
  logic segment_inval_done;
  logic walk_fill_valid = 1'b0;
  logic walk_fill_ready;
  logic [159:0] walk_fill_data = 'x;
  logic walk_miss_valid;
  logic walk_miss_ready = 1'b0;
  logic [79:0] walk_miss_data;
  logic fabric_inval_valid = 1'b0;
  logic fabric_inval_ready;
  logic [71:0] fabric_inval_data = 'x;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #0.588 core_clk = ~core_clk;
  always #0.8335 fabric_clk = ~fabric_clk;

  erat #(
    .WAYS(WAYS)
  ) dut (.*);

  // The kit's macro model ORs the write data into the stored word. The
  // arrays are cleared at time zero, or every written entry would stay
  // unknown wherever its new bit is 0.
  for (genvar k = 0; k < WAYS / 2; k++) begin : gen_clear
    initial begin
      for (int set = 0; set < 256; set++) begin
        dut.u_bank0.gen_pair[k].u_sram.u_macro.mem[set] = '0;
        dut.u_bank1.gen_pair[k].u_sram.u_macro.mem[set] = '0;
      end
    end
  end

  initial begin
    for (int set = 0; set < 256; set++) begin
      dut.u_backtag.u_macro.mem[set] = '0;
    end
  end

  // control outputs
  localparam int CONTROL_BITS = 25;
  wire [CONTROL_BITS-1:0] control = {
    lookup0_req_ready, lookup0_rsp_valid, lookup1_req_ready, lookup1_rsp_valid,
    segment_inval_ready, segment_inval_done, walk_fill_ready, walk_miss_valid,
    fabric_inval_ready, scan_out
  };

  function automatic string control_name(input int bit_index);
    string names [9] = '{"lookup0_req_ready", "lookup0_rsp_valid", "lookup1_req_ready",
      "lookup1_rsp_valid", "segment_inval_ready", "segment_inval_done", "walk_fill_ready",
      "walk_miss_valid", "fabric_inval_ready"};
    if (bit_index < 16) return $sformatf("scan_out[%0d]", bit_index);
    return names[CONTROL_BITS - 1 - bit_index];
  endfunction

  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample_control(input string clock_name);
    samples++;
    if ($isunknown(control)) begin
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if ($isunknown(control[i])) begin
          unknown++;
          if (unknown <= 20) $display("unknown: %s = %b at %0t ps, %s falling edge", control_name(i), control[i], $time, clock_name);
        end
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample_control("core_clk");
  always @(negedge fabric_clk) if (checking) sample_control("fabric_clk");

  // traffic counts
  int lookups = 0;
  int results = 0;
  int hits = 0;
  int misses = 0;
  int fills = 0;
  int sweeps = 0;
  int fabric_packets = 0;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (lookup0_req_valid === 1'b1 && lookup0_req_ready === 1'b1) lookups++;
    if (lookup1_req_valid === 1'b1 && lookup1_req_ready === 1'b1) lookups++;
    if (lookup0_rsp_valid === 1'b1) results++;
    if (lookup1_rsp_valid === 1'b1) results++;
    if (lookup0_rsp_valid === 1'b1 && lookup0_rsp_data[55] === 1'b1) hits++;
    if (lookup1_rsp_valid === 1'b1 && lookup1_rsp_data[55] === 1'b1) hits++;
    if (segment_inval_done === 1'b1) sweeps++;
    if (walk_fill_valid === 1'b1 && walk_fill_ready === 1'b1) fills++;
  end

  always @(posedge fabric_clk) begin
    if (fabric_inval_valid === 1'b1 && fabric_inval_ready === 1'b1) fabric_packets++;
  end

  // table walker
  // Each miss gets a fill, every fourth a fault. The answers are dropped when
  // the core is reset, as the walker is reset with it.
  logic [159:0] answers [$];

  always @(negedge core_clk) walk_miss_ready = (core_cycle % 5) != 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      answers.delete();
    end else if (walk_miss_valid === 1'b1 && walk_miss_ready === 1'b1 && walk_miss_data[79:78] == 2'd0) begin
      logic [159:0] answer;
      misses++;
      answer = 'x;
      answer[159:158] = (misses % 4 == 0) ? 2'd1 : 2'd0;
      answer[157:146] = walk_miss_data[77:66];
      answer[145:94] = walk_miss_data[63:12];
      answer[93:88] = walk_miss_data[17:12];
      answer[87:44] = walk_miss_data[55:12] ^ 44'h5_5000_0000;
      answer[43:42] = 2'd0;
      answer[41:36] = 6'h15;
      answers.push_back(answer);
    end
  end

  task automatic send_fill(input logic [159:0] packet);
    @(negedge core_clk);
    walk_fill_valid = 1'b1;
    walk_fill_data = packet;
    do @(posedge core_clk); while (walk_fill_ready !== 1'b1);
    @(negedge core_clk);
    walk_fill_valid = 1'b0;
    walk_fill_data = 'x;
  endtask

  logic answering = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (answering && answers.size() > 0) send_fill(answers.pop_front());
    end
  end

  // lookup ports
  function automatic logic [75:0] request(input int page, input int thread);
    logic [63:0] ea;
    ea = 64'h0000_3a00_0000_0000 | (64'(page) << 12) | 64'h5a8;
    return {ea, 2'(thread), 8'h2c, 2'(page % 3)};
  endfunction

  task automatic lookup_burst(input int first_page, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      lookup0_req_valid = 1'b1;
      lookup0_req_data = request(first_page + i, i % 4);
      lookup1_req_valid = (i % 3) != 2;
      lookup1_req_data = lookup1_req_valid ? request(first_page + 7 * i, (i + 1) % 4) : 'x;
    end
    @(negedge core_clk);
    lookup0_req_valid = 1'b0;
    lookup0_req_data = 'x;
    lookup1_req_valid = 1'b0;
    lookup1_req_data = 'x;
  endtask

  // configuration
  task automatic configure(input logic [1:0] opcode, input logic [7:0] number, input logic [31:0] value);
    logic [159:0] packet;
    packet = 'x;
    packet[159:158] = opcode;
    packet[153:146] = number;
    if (opcode == 2'd2) packet[31:0] = value;
    send_fill(packet);
  endtask

  // segment invalidation
  task automatic segment_invalidate(input logic [7:0] data);
    @(negedge core_clk);
    segment_inval_valid = 1'b1;
    segment_inval_data = data;
    do @(posedge core_clk); while (segment_inval_ready !== 1'b1);
    @(negedge core_clk);
    segment_inval_valid = 1'b0;
    segment_inval_data = 'x;
  endtask

  // fabric channel
  task automatic fabric_send(input logic [1:0] opcode, input logic [1:0] size, input logic [59:0] va);
    @(negedge fabric_clk);
    fabric_inval_valid = 1'b1;
    fabric_inval_data = {opcode, size, 8'h2c, va};
    if (opcode > 2'd1) fabric_inval_data[69:0] = 'x;
    do @(posedge fabric_clk); while (fabric_inval_ready !== 1'b1);
    @(negedge fabric_clk);
    fabric_inval_valid = 1'b0;
    fabric_inval_data = 'x;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    // both domains in reset
    core_cycles(24);
    checking = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge fabric_clk) fabric_rst_n = 1'b1;

    // idle
    core_cycles(40);

    // misses, fills and hits
    answering = 1'b1;
    lookup_burst(16, 24);
    core_cycles(60);
    lookup_burst(16, 24);
    core_cycles(20);

    // configuration
    configure(2'd2, 8'd0, 32'd1);
    configure(2'd3, 8'd4, 32'd0);
    configure(2'd3, 8'd2, 32'd0);
    core_cycles(10);

    // segment sweep beside lookups
    fork
      segment_invalidate({6'd17, 2'd1});
      lookup_burst(40, 12);
    join
    fork
      begin
        wait (sweeps > 0);
      end
      core_cycles(400);
    join_any
    disable fork;

    // fabric invalidations beside lookups
    fork
      begin
        fabric_send(2'd0, 2'd0, 60'd20);
        fabric_send(2'd0, 2'd1, 60'd33);
        fabric_send(2'd2, 2'd0, 60'd0);
        fabric_send(2'd1, 2'd0, 60'd0);
      end
      lookup_burst(16, 20);
    join
    core_cycles(30);

    // fabric reset alone, in traffic
    fork
      lookup_burst(60, 20);
      begin
        core_cycles(5);
        @(negedge fabric_clk) fabric_rst_n = 1'b0;
        repeat (6) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    fabric_send(2'd0, 2'd0, 60'd61);
    core_cycles(30);

    // core reset alone, in traffic
    fork
      lookup_burst(80, 24);
      begin
        core_cycles(6);
        core_rst_n = 1'b0;
        core_cycles(6);
        core_rst_n = 1'b1;
      end
    join
    lookup_burst(80, 4);
    fabric_send(2'd1, 2'd0, 60'd0);

    // idle
    core_cycles(80);
    checking = 1'b0;

    $display("RESULT samples=%0d unknown=%0d lookups=%0d results=%0d hits=%0d misses=%0d fills=%0d sweeps=%0d fabric=%0d",
             samples, unknown, lookups, results, hits, misses, fills, sweeps, fabric_packets);
    $finish;
  end

endmodule
