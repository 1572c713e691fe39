`timescale 1ns/1ps

module fcib_tb_link (
  input  logic       clk_f,
  input  int         cycle,
  input  logic       armed,
  input  logic       core_reset,
  input  logic       lost_credits,
  input  logic       ib_valid,
  input  logic       ib_sop,
  input  logic       ib_eop,
  input  logic       ib_up,
  output logic [3:0] ib_crd_inc,
  input  int         mode,
  input  int         param,
  input  int         mode_seq,
  output int         worst_latency,
  output int         latency_samples,
  output int         errors
);

  localparam int NORMAL = 0;
  localparam int HOLD = 1;
  localparam int GRANT = 2;
  localparam int SLOW = 3;
  localparam int RANDOM = 4;
  localparam int FIFO = 1024;

  int capacity;
  int occupied;
  int held;
  int free_blocks;
  int releasing;
  int grant_left;
  int slow_count;
  int active_mode;
  int mode_done;
  logic up;

  int credit_cycle [0:FIFO-1];
  logic credit_waited [0:FIFO-1];
  int fifo_head;
  int fifo_tail;

  logic in_packet;
  int beat;
  int block_start;
  int block_end;
  int arriving;

  initial begin
    capacity = 4;
    occupied = 0;
    held = 0;
    free_blocks = 0;
    releasing = 0;
    grant_left = 0;
    slow_count = 0;
    active_mode = NORMAL;
    mode_done = 0;
    up = 1'b0;
    fifo_head = 0;
    fifo_tail = 0;
    in_packet = 1'b0;
    beat = 0;
    block_start = 0;
    block_end = 0;
    arriving = 0;
    worst_latency = 0;
    latency_samples = 0;
    errors = 0;
    ib_crd_inc = '0;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.1f ns link: %s", $realtime, message);
  endtask

  always @(negedge clk_f) begin
    int give;
    int latency;
    int first;
    logic waited;

    if (mode_seq != mode_done) begin
      mode_done = mode_seq;
      active_mode = mode;
      if (mode == GRANT) grant_left = param;
      if ((mode == NORMAL) && (param > capacity)) begin
        free_blocks += param - capacity;
        capacity = param;
      end
    end

    // ib_up: the buffer empties when it falls and is offered whole when it rises
    if (armed && up && !ib_up) begin
      if (!core_reset) fail("ib_up fell without a reset");
      up = 1'b0;
    end
    if (armed && !up && ib_up) begin
      up = 1'b1;
        occupied = 0;
      arriving = 0;
      held = 0;
      releasing = 0;
      free_blocks = capacity;
      fifo_head = fifo_tail;
      in_packet = 1'b0;
    end

    if (armed && !up && ib_valid) fail("ib_valid while ib_up is 0");

    // blocks at the pins
    if (up && ib_valid) begin
      if (ib_sop) begin
        if (in_packet) fail("ib_sop inside a packet");
        in_packet = 1'b1;
        beat = 0;
      end else if (!in_packet) begin
        fail("packet beat without ib_sop");
      end
      if (beat % 2 == 0) begin
        block_start = cycle;
        arriving = 1;
        if (fifo_head == fifo_tail) begin
          fail($sformatf("block at cycle %0d with no credit", cycle));
        end else begin
          first = credit_cycle[fifo_head % FIFO];
          waited = credit_waited[fifo_head % FIFO];
          fifo_head++;
          held--;
          if (cycle - first < 3) begin
            fail($sformatf("block at cycle %0d took the credit of cycle %0d", cycle, first));
          end
          if (waited || ((beat > 0) && (first + 3 > block_end + 1))) begin
            latency = cycle - first;
            latency_samples++;
            if (latency > worst_latency) worst_latency = latency;
            if (latency > 5) begin
              fail($sformatf("credit of cycle %0d released its block at cycle %0d", first, cycle));
            end
          end
        end
      end else if (block_start != cycle - 1) begin
        fail($sformatf("second beat of a block at cycle %0d not next to the first", cycle));
      end
      if ((beat % 2 == 1) || ib_eop) begin
        block_end = cycle;
        arriving = 0;
        occupied++;
        releasing++;
      end
      beat++;
      if (ib_eop) in_packet = 1'b0;
    end

    // free buffer space by mode
    give = 0;
    if (up) begin
      case (active_mode)
        NORMAL: begin
          free_blocks += occupied - releasing;
          occupied = releasing;
        end
        GRANT: begin
          if (grant_left > free_blocks) begin
            first = (grant_left - free_blocks < occupied) ? grant_left - free_blocks : occupied;
            free_blocks += first;
            occupied -= first;
          end
        end
        SLOW: begin
          slow_count++;
          if ((slow_count >= param) && (occupied > 0)) begin
            slow_count = 0;
            occupied--;
            free_blocks++;
          end
        end
        RANDOM: begin
          if ((occupied > 0) && ($urandom % 3 == 0)) begin
            first = 1 + int'($urandom % occupied);
            occupied -= first;
            free_blocks += first;
          end
        end
        default: ;
      endcase
      releasing = 0;

      // credits go out from the cycle in which ib_up is first seen, where they count
      case (active_mode)
        HOLD: give = 0;
        GRANT: give = (grant_left < free_blocks) ? grant_left : free_blocks;
        RANDOM: give = ($urandom % 2 == 0) ? 0 : free_blocks;
        default: give = free_blocks;
      endcase
      if (give > 15) give = 15;
      waited = (active_mode == GRANT) && (held == 0);
      if (active_mode == GRANT) begin
        grant_left -= give;
        if (grant_left == 0) active_mode = HOLD;
      end
      for (int unit = 0; unit < give; unit++) begin
        credit_cycle[fifo_tail % FIFO] = cycle;
        credit_waited[fifo_tail % FIFO] = waited && (unit == 0);
        fifo_tail++;
      end
      free_blocks -= give;
      held += give;
      if (occupied + arriving + held + free_blocks != capacity) begin
        fail($sformatf("buffer count %0d + %0d + %0d + %0d is not %0d", occupied, arriving, held,
                       free_blocks, capacity));
      end
    end
    ib_crd_inc = 4'(give);

    // credits returned while ib_up is 0 are lost, so send some
    if (lost_credits && !up && !ib_up) ib_crd_inc = 4'($urandom);
  end

endmodule
