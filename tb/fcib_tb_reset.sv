`timescale 1ns/1ps

module fcib_tb_reset (
  input  logic clk_f,
  input  logic test_mode,
  input  logic rst_n,
  input  logic fc_clk,
  input  logic dsc_clk,
  input  logic fc_valid,
  input  logic fc_ready,
  input  logic dsc_in_valid,
  input  logic dsc_in_ready,
  input  logic dsc_out_valid,
  input  logic ib_valid,
  input  logic ib_up,
  output int   done_seq,
  output logic first_fc_taken,
  output logic first_dsc_taken,
  output int   errors
);

  localparam int RUNNING = 0;
  localparam int POWER_ON = 1;
  localparam int HELD = 2;

  // sequence edges: handshakes fall at the clk_q edge from S6 to S9, the clocks stop at
  // the one from S25 to S28 and restart at R5, and the domains leave reset 20 later
  localparam int CLOSE_FIRST = 6;
  localparam int STOP_FIRST = 25;
  localparam int RESTART = 5;
  localparam int LEAVE = 20;

  // edges are numbered from S1, the first clk_f edge that samples the new rst_n
  int edge_count;
  logic pin_sampled;
  logic up_sampled;
  int state;
  int fall_edge;
  int rise_edge;
  logic rose;
  int close_edge;
  int stop_edge;
  int restart_edge;
  int restart_latest;
  int leave_edge;
  int clock_base;
  logic up_before;
  logic restarted;
  int reported;
  logic told [string];
  logic clock_lost;
  logic fc_last;
  logic dsc_last;
  logic ready_last;
  logic in_ready_last;
  logic out_valid_last;
  logic valid_last;
  logic in_valid_last;
  logic fc_opened;
  logic dsc_opened;
  int left_edge;

  initial begin
    edge_count = 0;
    pin_sampled = 1'b0;
    up_sampled = 1'b0;
    state = POWER_ON;
    fall_edge = 0;
    rise_edge = 0;
    rose = 1'b0;
    close_edge = 0;
    stop_edge = 0;
    restart_edge = -1;
    restart_latest = -1;
    leave_edge = -1;
    clock_base = 0;
    up_before = 1'b0;
    restarted = 1'b0;
    reported = 0;
    clock_lost = 1'b0;
    fc_last = 1'b0;
    dsc_last = 1'b0;
    ready_last = 1'b0;
    in_ready_last = 1'b0;
    out_valid_last = 1'b0;
    valid_last = 1'b0;
    in_valid_last = 1'b0;
    fc_opened = 1'b0;
    dsc_opened = 1'b0;
    left_edge = 0;
    first_fc_taken = 1'b0;
    first_dsc_taken = 1'b0;
    done_seq = 0;
    errors = 0;
  end

  task automatic fail(string message);
    errors++;
    if (reported < 50) $display("ERROR %0.3f ns reset: %s", $realtime, message);
    reported++;
  endtask

  function automatic string label(int index);
    string text;
    text = (fall_edge == 0) ? $sformatf("edge %0d", index) : $sformatf("S%0d", index - fall_edge + 1);
    if (rose && index >= rise_edge) text = {text, $sformatf(" R%0d", index - rise_edge + 1)};
    return text;
  endfunction

  // one message for each port and step of a sequence, then the next difference
  task automatic expect_port(string port, logic seen, logic wanted, string when);
    string key;
    key = {port, " ", when};
    if (seen !== wanted && !told.exists(key)) begin
      told[key] = 1'b1;
      fail($sformatf("%s: %s expected %0d, seen %0d (%s)", label(edge_count), port, wanted, seen, when));
    end
  endtask

  // the divided clocks after their rising edge at clock_base; when they differ, the
  // next edge where both rise is taken as the new base so that later steps are judged
  task automatic expect_divided(string when);
    int step;
    if (clock_lost) begin
      if (fc_clk && dsc_clk && !fc_last && !dsc_last) begin
        clock_lost = 1'b0;
        clock_base = edge_count;
        $display("reset: divided clocks rise together again at %s", label(edge_count));
      end
      return;
    end
    step = edge_count - clock_base;
    if (fc_clk !== 1'(step % 2 == 0) || dsc_clk !== 1'(step % 4 < 2)) begin
      expect_port("fc_clk", fc_clk, 1'(step % 2 == 0), when);
      expect_port("dsc_clk", dsc_clk, 1'(step % 4 < 2), when);
      clock_lost = 1'b1;
    end
  endtask

  task automatic expect_closed(string when);
    expect_port("fc_ready", fc_ready, 1'b0, when);
    expect_port("dsc_in_ready", dsc_in_ready, 1'b0, when);
    expect_port("dsc_out_valid", dsc_out_valid, 1'b0, when);
    expect_port("ib_valid", ib_valid, 1'b0, when);
    expect_port("ib_up", ib_up, 1'b0, when);
  endtask

  // restart and release of the domains once rst_n has risen
  task automatic plan_release();
    if (state == POWER_ON || rise_edge > stop_edge) begin
      restart_edge = rise_edge + RESTART - 1;
      restart_latest = restart_edge;
    end else if (rise_edge + RESTART - 1 <= stop_edge + 1) begin
      restart_edge = stop_edge + 1;
      restart_latest = restart_edge;
    end else begin
      // rst_n rose within the synchroniser's reach of the stop: either rule may hold
      restart_edge = -1;
      restart_latest = rise_edge + RESTART - 1;
    end
  endtask

  always @(posedge clk_f) begin
    edge_count++;
    if (rst_n !== pin_sampled) begin
      pin_sampled = rst_n;
      if (!rst_n) begin
        if (state != RUNNING) begin
          fail($sformatf("edge %0d: rst_n fell again before the sequence ended", edge_count));
        end
        state = HELD;
        told.delete();
        fc_opened = 1'b0;
        dsc_opened = 1'b0;
        first_fc_taken = 1'b0;
        first_dsc_taken = 1'b0;
        fall_edge = edge_count;
        rose = 1'b0;
        restarted = 1'b0;
        restart_edge = -1;
        restart_latest = -1;
        leave_edge = -1;
        up_before = up_sampled;
        close_edge = fall_edge + CLOSE_FIRST - 1;
        while ((close_edge - clock_base) % 4 != 0) close_edge++;
        stop_edge = fall_edge + STOP_FIRST - 1;
        while ((stop_edge - clock_base) % 4 != 0) stop_edge++;
      end else begin
        rose = 1'b1;
        rise_edge = edge_count;
        if (state == RUNNING) fail($sformatf("edge %0d: rst_n rose outside a reset", edge_count));
        else plan_release();
      end
    end
  end

  task automatic leave_reset();
    if (rose && !ib_up) begin
      expect_port("ib_up", ib_up, 1'b1, "domains leave reset");
      return;
    end
    if (test_mode) begin
      $display("reset: test mode, R1 at edge %0d, ib_up at R%0d", rise_edge, edge_count - rise_edge + 1);
    end else if (state == POWER_ON) begin
      $display("reset: power-on release R1 at edge %0d, ib_up at R%0d", rise_edge, edge_count - rise_edge + 1);
    end else begin
      $display("reset: S1 at edge %0d, closed at S%0d, stopped at S%0d, R1 at S%0d, restart at R%0d, ib_up at R%0d",
               fall_edge, close_edge - fall_edge + 1, stop_edge - fall_edge + 1, rise_edge - fall_edge + 1,
               restart_edge - rise_edge + 1, edge_count - rise_edge + 1);
    end
    state = RUNNING;
    left_edge = edge_count;
    told.delete();
    done_seq++;
  endtask

  // test mode: fc_clk and dsc_clk are clk_f, and rst_n acts at the next clk_f edge, so
  // the handshakes fall one edge later and the domains leave reset on the edge after R1
  always @(posedge clk_f) begin
    if (test_mode) begin
      #0.1;
      if (!fc_clk || !dsc_clk) fail($sformatf("edge %0d: fc_clk %0d and dsc_clk %0d not clk_f in test mode", edge_count, fc_clk, dsc_clk));
    end
  end

  task automatic test_mode_step();
    expect_port("fc_clk", fc_clk, 1'b0, "clk_f in test mode");
    expect_port("dsc_clk", dsc_clk, 1'b0, "clk_f in test mode");
    if (state == RUNNING) begin
      expect_port("ib_up", ib_up, 1'b1, "out of reset");
    end else if (rose && edge_count > rise_edge) begin
      if (edge_count < rise_edge + 200) begin
        leave_reset();
      end else begin
        fail($sformatf("%s: ib_up never rose", label(edge_count)));
        state = RUNNING;
        done_seq++;
      end
    end else if (state == HELD ? edge_count > fall_edge : edge_count > 1) begin
      expect_closed("test mode");
    end
  endtask

  always @(negedge clk_f) begin
    if (test_mode) begin
      test_mode_step();
    end else if (state == RUNNING) begin
      expect_divided("running");
      expect_port("ib_up", ib_up, 1'b1, "out of reset");
    end else if (state == HELD || rose) begin
      // clocks: they run on, stop low at a clk_q edge, and restart together
      if (state == HELD && edge_count < stop_edge) begin
        expect_divided("clocks run in reset");
      end else if (restart_edge < 0 && restart_latest >= 0 && edge_count > stop_edge && edge_count <= restart_latest
                   && fc_clk) begin
        restart_edge = edge_count;
      end
      if (restart_edge >= 0 && edge_count == restart_edge) begin
        clock_base = restart_edge;
        leave_edge = restart_edge + LEAVE;
        clock_lost = 1'b0;
        if (!fc_clk || !dsc_clk) begin
          expect_port("fc_clk", fc_clk, 1'b1, "restart");
          expect_port("dsc_clk", dsc_clk, 1'b1, "restart");
          clock_lost = 1'b1;
        end
      end else if (restart_edge >= 0 && edge_count > restart_edge) begin
        expect_divided("restarted");
      end else if (state == POWER_ON || edge_count >= stop_edge) begin
        expect_port("fc_clk", fc_clk, 1'b0, state == POWER_ON ? "before the restart" : "stopped");
        expect_port("dsc_clk", dsc_clk, 1'b0, state == POWER_ON ? "before the restart" : "stopped");
      end
      if (restart_edge < 0 && restart_latest >= 0 && edge_count >= restart_latest) begin
        fail($sformatf("%s: fc_clk and dsc_clk not restarted", label(edge_count)));
        restart_edge = edge_count;
        leave_edge = restart_edge + LEAVE;
      end

      // handshakes: held until one clk_q edge, then closed until the domains leave reset
      if (state == HELD && edge_count < close_edge) begin
        if (up_before) expect_port("ib_up", ib_up, 1'b1, "before the handshakes fall");
      end else if (leave_edge < 0 || edge_count < leave_edge) begin
        if (state == HELD || rose) expect_closed("closed");
      end else if (edge_count < leave_edge + 200) begin
        leave_reset();
      end else begin
        fail($sformatf("%s: ib_up never rose", label(edge_count)));
        state = RUNNING;
        done_seq++;
      end
    end

    // every output changes only on an edge of its own clock
    if (!test_mode && (state != POWER_ON || rose)) begin
      if (fc_ready !== ready_last && !(fc_clk && !fc_last)) begin
        fail($sformatf("%s: fc_ready changed to %0d without an fc_clk edge", label(edge_count), fc_ready));
      end
      if (dsc_in_ready !== in_ready_last && !(dsc_clk && !dsc_last)) begin
        fail($sformatf("%s: dsc_in_ready changed to %0d without a dsc_clk edge", label(edge_count), dsc_in_ready));
      end
      if (dsc_out_valid !== out_valid_last && !(dsc_clk && !dsc_last)) begin
        fail($sformatf("%s: dsc_out_valid changed to %0d without a dsc_clk edge", label(edge_count), dsc_out_valid));
      end
    end

    // the first edge of each port clock at which ready is 1 after a sequence, and
    // whether the bench had a word waiting there, counted from the edge L where the
    // domains leave reset
    if (!test_mode && state == RUNNING && fall_edge != 0) begin
      if (!fc_opened && fc_clk && !fc_last && ready_last) begin
        fc_opened = 1'b1;
        first_fc_taken = valid_last;
        $display("reset: first fc_clk edge with fc_ready at L+%0d, frame %0s there",
                 edge_count - left_edge, valid_last ? "taken" : "not taken");
      end
      if (!dsc_opened && dsc_clk && !dsc_last && in_ready_last) begin
        dsc_opened = 1'b1;
        first_dsc_taken = in_valid_last;
        $display("reset: first dsc_clk edge with dsc_in_ready at L+%0d, descriptor %0s there",
                 edge_count - left_edge, in_valid_last ? "taken" : "not taken");
      end
    end

    fc_last = fc_clk;
    dsc_last = dsc_clk;
    up_sampled = ib_up;
    ready_last = fc_ready;
    in_ready_last = dsc_in_ready;
    out_valid_last = dsc_out_valid;
    valid_last = fc_valid;
    in_valid_last = dsc_in_valid;
  end

endmodule
