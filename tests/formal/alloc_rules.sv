// Job bookkeeping of the allocator: every descriptor that waits for or holds the demodulator is
// closed, and none of them is named twice.
module alloc_rules #(
  parameter bit CHECK = 1'b1    // prove the rules, else take them as given
) (
  input  logic [11:0][2:0] desc_state,
  input  logic [11:0][3:0] queue_desc,
  input  logic [3:0]       queue_head,
  input  logic [3:0]       queue_tail,
  input  logic [3:0]       queue_count,
  input  logic             queue_push,
  input  logic [3:0]       close_desc,
  input  logic [1:0]       job_state,
  input  logic             job_valid,
  input  logic [3:0]       job_desc,
  input  logic             busy,
  input  logic             done_valid,
  input  logic [3:0]       done_desc
);

  localparam logic [2:0] CLOSED = 3'd3;

  // HELD DESCRIPTORS
  // Slots 0 to 11 are the queue from its head, 12 the push in flight, 13 the job register and
  // 14 the demodulator's job.
  logic [14:0]      held;
  logic [14:0][3:0] name;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      held[i] = 4'(i) < queue_count;
      name[i] = queue_desc[(int'(queue_head) + i) % 12];
    end
    held[12] = queue_push;
    name[12] = close_desc;
    held[13] = job_state != 2'd0 || job_valid;
    name[13] = job_desc;
    held[14] = busy || done_valid;
    name[14] = done_desc;
  end

  logic queue_shape;
  logic all_closed;
  logic all_distinct;

  always_comb begin
    queue_shape = queue_count <= 4'd12 && queue_head < 4'd12 && queue_tail < 4'd12
               && 4'((int'(queue_head) + int'(queue_count)) % 12) == queue_tail;
    all_closed = 1'b1;
    all_distinct = 1'b1;
    for (int i = 0; i < 15; i++) begin
      if (held[i] && (name[i] > 4'd11 || desc_state[name[i]] != CLOSED)) begin
        all_closed = 1'b0;
      end
      for (int j = i + 1; j < 15; j++) begin
        if (held[i] && held[j] && name[i] == name[j]) begin
          all_distinct = 1'b0;
        end
      end
    end
  end

  if (CHECK) begin : g_check
    always_comb begin
      assert (queue_shape);
      assert (all_closed);
      assert (all_distinct);
    end
  end else begin : g_given
    always_comb begin
      assume (queue_shape && all_closed && all_distinct);
    end
  end

endmodule
