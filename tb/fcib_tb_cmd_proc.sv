`timescale 1ns/1ps

module fcib_tb_cmd_proc #(
  parameter int MAX_WORDS = 1024,
  parameter int MAX_DESCS = 512
) (
  input  logic         dsc_clk,
  input  logic         dsc_in_ready,
  output logic         dsc_in_valid,
  output logic [127:0] dsc_in_data,
  input  int           limit,
  input  int           flush_seq,
  input  int           flush_to,
  output int           sent,
  input  logic [127:0] auto_read_done,
  input  int           read_seen,
  input  logic [6:0]   read_seen_qp [0:255]
);

  logic [127:0] words [0:MAX_WORDS-1];
  logic [63:0] desc_table [0:MAX_DESCS-1];
  string test;

  int current;
  int word;
  logic in_desc;
  int gap;
  int pause;
  logic sending_done;
  logic [6:0] done_qp;
  logic [6:0] done_queue [0:255];
  int done_head;
  int done_tail;
  int read_taken;
  logic taken;
  int flush_done;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh($sformatf("tests/cases/%s/desc.hex", test), words);
    $readmemh($sformatf("tests/cases/%s/desc_table.hex", test), desc_table);
    current = 0;
    word = 0;
    in_desc = 1'b0;
    gap = 0;
    pause = 0;
    sending_done = 1'b0;
    done_qp = '0;
    done_head = 0;
    done_tail = 0;
    read_taken = 0;
    taken = 1'b0;
    sent = 0;
    flush_done = 0;
    dsc_in_valid = 1'b0;
    dsc_in_data = '0;
  end

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(negedge dsc_clk) begin
    if (taken) begin
      if (sending_done) begin
        sending_done = 1'b0;
      end else if (word == int'(desc_table[current][47:32]) - 1) begin
        in_desc = 1'b0;
        current++;
        sent++;
      end else begin
        word++;
        pause = int'(desc_table[current][55:48]);
      end
    end

    // READ_DONE for every READ request of an automatic QP
    while (read_taken != read_seen) begin
      if (auto_read_done[read_seen_qp[read_taken % 256]]) begin
        done_queue[done_tail % 256] = read_seen_qp[read_taken % 256];
        done_tail++;
      end
      read_taken++;
    end

    if (flush_seq != flush_done) begin
      flush_done = flush_seq;
      in_desc = 1'b0;
      sending_done = 1'b0;
      pause = 0;
      current = flush_to;
      sent = flush_to;
      done_head = done_tail;
    end

    // completions go between descriptors, never inside one
    if (!in_desc && !sending_done && done_head != done_tail) begin
      sending_done = 1'b1;
      done_qp = done_queue[done_head % 256];
      done_head++;
    end
    // idle dsc_clk cycles before a descriptor, as its table entry asks
    if (!in_desc && !sending_done && current < limit) begin
      if (gap < int'(desc_table[current][63:56])) begin
        gap++;
      end else begin
        in_desc = 1'b1;
        word = 0;
        gap = 0;
      end
    end

    // port drive, idle for a pause between the words of one descriptor
    dsc_in_data = noise();
    if (sending_done) begin
      dsc_in_valid = 1'b1;
      dsc_in_data = {4'd4, 1'b0, done_qp, 116'd0};
    end else if (in_desc && pause > 0) begin
      pause--;
      dsc_in_valid = 1'b0;
    end else if (in_desc) begin
      dsc_in_valid = 1'b1;
      dsc_in_data = words[int'(desc_table[current][31:0]) + word];
    end else begin
      dsc_in_valid = 1'b0;
    end
    taken = dsc_in_valid && dsc_in_ready;
  end

endmodule
