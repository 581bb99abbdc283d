// Slot FIFO with a registered head

module hhd_slot_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             available,
  output logic [WIDTH-1:0] head,
  output logic             occupied
);

  // one entry sits in the head register, the rest in the body ring
  localparam int BODY = DEPTH - 1;
  localparam int PTR_W = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_W = $clog2(BODY + 1);

  logic [WIDTH-1:0]   body [BODY];
  logic [WIDTH-1:0]   head_q;
  logic               head_valid_q;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] body_count;
  logic               body_empty;
  logic               body_push;
  logic               body_pop;
  logic               head_load;
  logic [WIDTH-1:0]   head_next;
  logic [WIDTH-1:0]   body_read;

  // present the incoming entry when the FIFO is empty
  assign available = head_valid_q || push;
  assign head = head_valid_q ? head_q : push_data;
  assign occupied = head_valid_q;

  // steer pushes and pops
  assign body_empty = (body_count == '0);
  assign body_pop = pop && head_valid_q && !body_empty;
  assign body_push = push && head_valid_q && !(pop && body_empty);
  assign head_load = head_valid_q ? pop : (push && !pop);
  // guard the unused pointer values of a ring that is not a power of two
  assign body_read = (read_ptr < PTR_W'(BODY)) ? body[read_ptr] : '0;
  assign head_next = body_pop ? body_read : push_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= body_pop || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= head_next;
    end
  end

  // advance the body ring
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      body_count <= '0;
    end else begin
      if (body_pop) begin
        read_ptr <= (read_ptr == PTR_W'(BODY - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (body_push) begin
        write_ptr <= (write_ptr == PTR_W'(BODY - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (body_push && !body_pop) begin
        body_count <= body_count + 1'b1;
      end else if (body_pop && !body_push) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_push) begin
      body[write_ptr] <= push_data;
    end
  end

`ifndef SYNTHESIS
  // never overflow or pop an empty FIFO
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(body_push && !body_pop && body_count == COUNT_W'(BODY)))
        else $error("slot FIFO overflow");
      assert (!(pop && !available))
        else $error("slot FIFO popped while empty");
    end
  end
`endif

endmodule
