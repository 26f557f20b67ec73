// Byte enables of writes that leave a gap between their first and last word.
// The ingress stores a write's 64 line enables in a free slot, tagged with its
// write-buffer line, and the packer reads the slot back by number each time it
// sends the write. A slot is freed when the response unit frees its line.
module mha_byte_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // store from the ingress
  input  logic        store_valid,
  input  logic [7:0]  store_line,
  input  logic [63:0] store_mask,
  output logic        store_ready,
  output logic [1:0]  store_slot,

  // read by the link packer
  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  output logic [63:0] read_mask,

  // release with the write-buffer line
  input  logic        free_valid,
  input  logic [7:0]  free_line
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] take;
  logic [SLOTS-1:0] release_slot;
  logic [SLOTS-1:0] line_held;
  logic [63:0]      slot_mask [SLOTS];

  // Lowest free slot
  always_comb begin
    store_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!held[s]) begin
        store_slot = 2'(s);
      end
    end
  end

  assign store_ready = ~&held;

  // Slots load rarely, so each sits behind its own clock gate.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clock;
    logic [63:0] mask;
    logic [7:0]  line;

    assign take[s] = store_valid & (store_slot == 2'(s));

    mha_clock_gate u_gate (
      .clk       (clk),
      .enable    (take[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      mask <= store_mask;
      line <= store_line;
    end

    assign slot_mask[s] = mask;
    assign release_slot[s] = free_valid & held[s] & (line == free_line);
    assign line_held[s] = held[s] & (line == store_line);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held <= '0;
    end else begin
      held <= (held & ~release_slot) | take;
    end
  end

  assign read_mask = slot_mask[read_slot];

  store_only_when_ready : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !store_valid || store_ready);
  one_slot_a_line : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !store_valid || (line_held == '0));
  read_only_held_slot : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !read_valid || held[read_slot]);

endmodule
