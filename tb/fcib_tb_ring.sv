`timescale 1ns/1ps

module fcib_tb_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        armed,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data,
  input  int          request_seq,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        request_check,
  input  logic [31:0] request_expect,
  input  logic [31:0] request_mask,
  output int          response_seq,
  output logic [31:0] response_data,
  input  logic        foreign,
  input  int          probe_seq,
  output int          probe_done,
  input  int          first_seq,
  input  logic        first_write,
  input  logic [7:0]  first_address,
  input  logic [31:0] first_data,
  input  int          first_edge,
  output int          first_done,
  output int          errors
);

  localparam logic [31:0] ID_VALUE = 32'hFC1B0001;
  localparam logic [31:0] DONE = 32'h40000000;

  // what the word driven in the last cycle must look like at ring_out
  localparam int ANY = 0;
  localparam int EXACT = 1;
  localparam int IDLE = 2;
  localparam int PROBE_COMMAND = 3;
  localparam int PROBE_DATA = 4;

  int ring_cycle;
  int fall_cycle;
  int release_cycle;
  logic in_reset;

  int expect_kind;
  logic [31:0] expect_data;
  logic [31:0] expect_mask;
  logic expect_response;
  logic [31:0] expect_input;

  int request_done;
  int probe_started;
  logic probing;
  int phase;
  logic [31:0] second_word;
  logic [31:0] second_expect;
  logic [31:0] second_mask;
  int second_kind;
  logic second_response;
  logic strict_probe;
  int reported;
  int rise_edges;
  logic first_gap;

  initial begin
    ring_cycle = 0;
    fall_cycle = 0;
    release_cycle = 0;
    in_reset = 1'b1;
    expect_kind = ANY;
    expect_data = '0;
    expect_mask = '0;
    expect_response = 1'b0;
    expect_input = '0;
    request_done = 0;
    probe_started = 0;
    probe_done = 0;
    probing = 1'b0;
    phase = 0;
    second_word = '0;
    second_expect = '0;
    second_mask = '0;
    second_kind = ANY;
    second_response = 1'b0;
    strict_probe = 1'b0;
    rise_edges = 0;
    first_gap = 1'b0;
    first_done = 0;
    response_seq = 0;
    response_data = '0;
    reported = 0;
    errors = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  task automatic fail(string message);
    errors++;
    if (reported < 20) $display("ERROR %0.1f ns ring: %s", $realtime, message);
    reported++;
  endtask

  function automatic logic [31:0] passed(logic [31:0] word);
    if (word[30] || (word[29:24] == 6'd0)) return word;
    return {word[31:30], word[29:24] - 6'd1, word[23:0]};
  endfunction

  // clk_ring edges since rst_ring_n rose at the pin, through the second of which the
  // node's two-stage synchroniser still holds it in reset
  always @(posedge clk_ring) begin
    if (!rst_ring_n) rise_edges = 0;
    else rise_edges++;
  end

  always @(negedge clk_ring) begin
    logic [31:0] word;
    logic [31:0] command;
    logic tolerant;

    ring_cycle++;

    // output of the word driven one cycle ago; a reset that falls meanwhile may drop
    // it, since in test mode rst_ring_n acts at the next edge
    if (!rst_ring_n && !in_reset) expect_kind = ANY;
    if (armed) begin
      case (expect_kind)
        EXACT: begin
          if (!ring_out_valid) fail($sformatf("word %08x lost", expect_input));
          else if (((ring_out_data ^ expect_data) & expect_mask) != '0) begin
            fail($sformatf("word %08x left as %08x, expected %08x under %08x", expect_input,
                           ring_out_data, expect_data, expect_mask));
          end
        end
        IDLE: begin
          if (ring_out_valid) fail($sformatf("ring_out_valid in reset, word %08x", ring_out_data));
        end
        PROBE_COMMAND: begin
          if (ring_out_valid && (ring_out_data != (expect_input | DONE))) begin
            fail($sformatf("request %08x after a ring reset left as %08x", expect_input, ring_out_data));
          end
        end
        PROBE_DATA: begin
          if (ring_out_valid && (ring_out_data != ID_VALUE) && (ring_out_data != expect_input)) begin
            fail($sformatf("data word after a ring reset left as %08x", ring_out_data));
          end
        end
        default: ;
      endcase
      if (expect_response) begin
        response_data = ring_out_data;
        response_seq = request_done;
      end
    end

    // reset edges as seen by this clock
    if (!rst_ring_n && !in_reset) begin
      in_reset = 1'b1;
      fall_cycle = ring_cycle;
    end
    if (rst_ring_n && in_reset) begin
      in_reset = 1'b0;
      release_cycle = ring_cycle;
    end

    // next word
    word = '0;
    ring_in_valid = 1'b0;
    expect_kind = IDLE;
    expect_response = 1'b0;
    if (in_reset) begin
      // a request not yet sent when the reset falls is dropped, as a ring master would
      request_done = request_seq;
      phase = 0;
      probing = 1'b0;
      if (ring_cycle - fall_cycle < 3) expect_kind = ANY;
    end else if (phase == 0 && first_seq != first_done) begin
      // one request timed to reach the node at edge first_edge after the release,
      // which the node must refuse whole before the third edge and serve from it on:
      // its data word leaves as its command word does
      if (rise_edges + 1 == first_edge) begin
        command = {first_write, 1'b0, 6'd0, 16'($urandom), first_address};
        word = command;
        ring_in_valid = 1'b1;
        expect_kind = (first_edge > 2) ? EXACT : IDLE;
        expect_data = command | DONE;
        expect_mask = '1;
        second_word = first_data | DONE;
        second_kind = (first_edge > 2) ? EXACT : IDLE;
        second_expect = second_word;
        second_mask = '1;
        second_response = 1'b0;
        phase = 1;
        first_gap = 1'b1;
        first_done = first_seq;
      end else if (rise_edges + 1 > first_edge) begin
        fail($sformatf("request for clk_ring edge %0d after the release missed, at edge %0d", first_edge,
                       rise_edges + 1));
        first_done = first_seq;
      end else begin
        word = $urandom;
      end
    end else if (phase == 1) begin
      word = second_word;
      ring_in_valid = 1'b1;
      expect_kind = second_kind;
      expect_data = second_expect;
      expect_mask = second_mask;
      expect_response = second_response;
      // an idle word follows, since a node that took the data word for a command
      // takes the next word as its data
      phase = (probing || first_gap) ? 2 : 0;
      first_gap = 1'b0;
      if (probing && strict_probe) begin
        probing = 1'b0;
        probe_done = probe_started;
      end
    end else if (phase == 2) begin
      phase = 0;
    end else if (probing || (probe_seq != probe_started)) begin
      // read ID from the first cycle after release until a request is served
      probe_started = probe_seq;
      probing = 1'b1;
      tolerant = (ring_cycle - release_cycle) < 3;
      strict_probe = !tolerant;
      command = {1'b0, 1'b0, 6'd0, 16'($urandom), 8'h00};
      word = command;
      ring_in_valid = 1'b1;
      expect_kind = tolerant ? PROBE_COMMAND : EXACT;
      expect_data = command | DONE;
      expect_mask = '1;
      second_word = DONE;
      second_kind = tolerant ? PROBE_DATA : EXACT;
      second_expect = ID_VALUE;
      second_mask = '1;
      second_response = 1'b0;
      phase = 1;
    end else if (ring_cycle - release_cycle < 3) begin
      word = $urandom;
    end else if (request_seq != request_done) begin
      request_done = request_seq;
      command = {request_write, 1'b0, 6'd0, 16'($urandom), request_address};
      word = command;
      ring_in_valid = 1'b1;
      expect_kind = EXACT;
      expect_data = command | DONE;
      expect_mask = '1;
      second_word = request_write ? request_data : {$urandom};
      second_kind = EXACT;
      second_expect = request_write ? request_data : request_expect;
      second_mask = request_write ? '1 : (request_check ? request_mask : '0);
      second_response = 1'b1;
      phase = 1;
    end else if (foreign && ($urandom % 2 == 0)) begin
      // other nodes' requests: served already, or for a node further on
      command = $urandom;
      if (!command[30] && command[29:24] == 6'd0) command[29:24] = 6'd1 + 6'($urandom % 63);
      word = command;
      ring_in_valid = 1'b1;
      expect_kind = EXACT;
      expect_data = passed(command);
      expect_mask = '1;
      second_word = $urandom;
      second_kind = EXACT;
      second_expect = second_word;
      second_mask = '1;
      second_response = 1'b0;
      phase = 1;
    end else begin
      word = $urandom;
    end
    ring_in_data = word;
    expect_input = word;
  end

endmodule
