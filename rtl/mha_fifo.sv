// Small flop FIFO with a registered head and an occupancy count
module mha_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  input  logic                     pop_second,
  output logic [WIDTH-1:0]         head,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         second,
  output logic [WIDTH-1:0]         third,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    write_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + PW'(1) + PW'(pop_second);
      end
      count <= count + (PW + 1)'(push) - (PW + 1)'(pop) - (PW + 1)'(pop_second);
    end
  end

  assign head = store[read_pointer];
  assign second = store[PW'(read_pointer + 1'b1)];
  assign third = store[PW'(read_pointer + 2'd2)];
  assign head_valid = count != '0;

  // The pin reset is watched as well, because the synchronized reset holds a
  // random value until the pin has reached it.
  push_within_depth : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !push || (count < (PW + 1)'(DEPTH)) || pop);
  pop_only_when_filled : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (!pop || head_valid) && (!pop_second || (pop && (count >= (PW + 1)'(2)))));

endmodule
