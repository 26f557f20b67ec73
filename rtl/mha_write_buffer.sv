// Posted write data, 256 lines of 64 bytes in two pairs of macros, each pair
// one 256-bit beat wide. Beat b of line l sits in pair b xor l[0], so the
// two beats of a line alternate pairs. The packer claims one pair a cycle
// from a register and reads only inside it; the allocator picks a line whose
// first beat lands in the other pair, and the ingress stalls a beat when its
// write falls in the claimed one. The packer leaves the pair of a held second
// beat unclaimed in the next cycle (mha_link_packer). When the lines of the
// parity wanted have run out, a one-beat write goes into the other beat of
// its line, and its record says so.
module mha_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // line allocation
  input  logic         alloc_take,
  input  logic         alloc_half,
  output logic         alloc_ready,
  output logic [7:0]   alloc_line,
  output logic         alloc_swap,

  // beat write from the ingress
  input  logic         write_valid,
  input  logic [7:0]   write_line,
  input  logic         write_half,
  input  logic [255:0] write_data,
  output logic         write_ready,

  // beat read for the packer, within the pair that it claims
  input  logic         claim_valid,
  input  logic         claim_pair,
  input  logic         read_valid,
  input  logic [7:0]   read_line,
  input  logic         read_half,
  output logic [255:0] read_data,

  // line release
  input  logic         free_ingress,
  input  logic [7:0]   free_ingress_line,
  input  logic         free_response,
  input  logic [7:0]   free_response_line
);

  // Free lines, split by parity
  logic [255:0] free_map;
  logic [127:0] free_even;
  logic [127:0] free_odd;
  logic         even_found;
  logic         odd_found;
  logic [6:0]   even_index;
  logic [6:0]   odd_index;

  for (genvar i = 0; i < 128; i++) begin : g_parity
    assign free_even[i] = free_map[2 * i];
    assign free_odd[i] = free_map[2 * i + 1];
  end

  mha_find_first #(.WIDTH(128)) u_find_even (
    .bits  (free_even),
    .found (even_found),
    .index (even_index)
  );

  mha_find_first #(.WIDTH(128)) u_find_odd (
    .bits  (free_odd),
    .found (odd_found),
    .index (odd_index)
  );

  // Parity choice against the pair that the packer claims
  logic read_pair;
  logic want_odd;
  logic take_odd;

  assign read_pair = read_half ^ read_line[0];
  assign want_odd = claim_valid ? (alloc_half ^ ~claim_pair) : 1'b0;
  assign take_odd = want_odd ? odd_found : ~even_found;

  assign alloc_ready = even_found | odd_found;
  assign alloc_line = take_odd ? {odd_index, 1'b1} : {even_index, 1'b0};
  assign alloc_swap = claim_valid & ~(want_odd ? odd_found : even_found);
  assign write_ready = ~(claim_valid & ((write_half ^ write_line[0]) == claim_pair));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_map <= '1;
    end else begin
      if (alloc_take) begin
        free_map[alloc_line] <= 1'b0;
      end
      if (free_ingress) begin
        free_map[free_ingress_line] <= 1'b1;
      end
      if (free_response) begin
        free_map[free_response_line] <= 1'b1;
      end
    end
  end

  take_only_free_line : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !alloc_take || alloc_ready);
  release_only_held_line : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (!free_ingress || !free_map[free_ingress_line]) && (!free_response || !free_map[free_response_line]));
  read_inside_claim : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !read_valid || (claim_valid && (claim_pair == read_pair)));
  write_never_meets_read : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !write_valid || write_ready);

  // Macro pairs
  logic [1:0][255:0] pair_rdata;
  logic              read_pair_q;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_write;
    logic pair_read;
    logic [7:0] pair_address;

    assign pair_write = write_valid & ((write_half ^ write_line[0]) == 1'(p));
    assign pair_read = read_valid & (read_pair == 1'(p));
    assign pair_address = pair_read ? read_line : write_line;

    mha_sram_256x128 u_low (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (pair_write | pair_read),
      .we        (pair_write),
      .addr      (pair_address),
      .wdata     (write_data[127:0]),
      .rdata     (pair_rdata[p][127:0])
    );

    mha_sram_256x128 u_high (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (pair_write | pair_read),
      .we        (pair_write),
      .addr      (pair_address),
      .wdata     (write_data[255:128]),
      .rdata     (pair_rdata[p][255:128])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_pair_q <= read_pair;
    end
  end

  assign read_data = pair_rdata[read_pair_q];

endmodule
