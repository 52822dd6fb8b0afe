// Four-entry result FIFO whose head register drives an output port.
module result_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready,
  output logic [2:0]       count
);

  logic [WIDTH-1:0] queue [3];
  logic [1:0]       queued;
  logic             pop;
  logic             load_head;
  logic             refill_head;
  logic [1:0]       write_index;

  assign pop = valid && ready;

  // A load goes straight to the head when nothing waits in front of it.
  assign load_head = load && (queued == 2'd0) && (!valid || pop);
  assign refill_head = pop && (queued != 2'd0);
  assign write_index = queued - {1'b0, refill_head};

  assign count = {1'b0, queued} + {2'b00, valid};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      queued <= '0;
    end else begin
      if (load_head || refill_head)
        valid <= 1'b1;
      else if (pop)
        valid <= 1'b0;

      if (load && !load_head && !refill_head)
        queued <= queued + 2'd1;
      else if (refill_head && !load)
        queued <= queued - 2'd1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load_head)
      data <= load_data;
    else if (refill_head)
      data <= queue[0];

    if (refill_head) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end

    if (load && !load_head)
      queue[write_index] <= load_data;
  end

endmodule
