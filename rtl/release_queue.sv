// ---------------------------------------------------------------
// release_queue.sv : release order and due flags of results
// ---------------------------------------------------------------

module release_queue #(
  parameter int DEPTH     = 16,
  parameter int TIME_BITS = 15
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_BITS-1:0] now,

  // input order
  input  logic                 push,
  input  logic [3:0]           push_ctx,
  input  logic [TIME_BITS-1:0] push_release,
  input  logic                 pop,

  // oldest result
  output logic                 head_valid,
  output logic [3:0]           head_ctx,
  output logic [TIME_BITS-1:0] head_release,
  output logic                 head_due,
  output logic                 any_due
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        due;
  logic [3:0]              ctx           [DEPTH];
  logic [TIME_BITS-1:0]    release_cycle [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail == POINTER_BITS'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= head == POINTER_BITS'(DEPTH - 1) ? '0 : head + 1'b1;
      end
    end
  end

  // tickets
  // A ticket becomes due in its release cycle and stays due until it
  // leaves, so a result held past that cycle is still seen as late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      due   <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail == POINTER_BITS'(i)) begin
          valid[i] <= 1'b1;
          due[i]   <= 1'b0;
        end else if (pop && head == POINTER_BITS'(i)) begin
          valid[i] <= 1'b0;
          due[i]   <= 1'b0;
        end else if (valid[i] && release_cycle[i] == now) begin
          due[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      ctx[tail]           <= push_ctx;
      release_cycle[tail] <= push_release;
    end
  end

  assign head_valid   = valid[head];
  assign head_ctx     = ctx[head];
  assign head_release = release_cycle[head];
  assign head_due     = due[head];
  assign any_due      = |(valid & due);

  // contracts
  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && valid[tail]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !valid[head]));

endmodule
