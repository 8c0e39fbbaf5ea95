// Asynchronous FIFO with Gray pointers
module rip_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_W = 3
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // read side
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_W;
  localparam int POINTER_W = ADDRESS_W + 1;

  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_synced;
  logic                 write_accept;

  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_synced;
  logic                 read_accept;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]     entry_clock;
  logic [DEPTH-1:0]     entry_enable;

  // write pointer
  assign write_full = (write_gray == {~read_gray_synced[POINTER_W-1:POINTER_W-2], read_gray_synced[POINTER_W-3:0]}) | ~write_reset_n;
  assign write_accept = write_valid & ~write_full;
  assign write_binary_next = write_binary + POINTER_W'(1);

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one gated entry per slot; it has no reset, because the other
  // side can still read an entry written before this side's reset began
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_enable[entry] = write_accept & (write_binary[ADDRESS_W-1:0] == ADDRESS_W'(entry));

    rip_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clock[entry]) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < POINTER_W; bit_index++) begin : g_cross
    rip_sync u_write_to_read (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_synced[bit_index])
    );

    rip_sync u_read_to_write (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_synced[bit_index])
    );
  end

  // read pointer
  assign read_valid = (read_gray != write_gray_synced) & read_reset_n;
  assign read_accept = read_pop & read_valid;
  assign read_binary_next = read_binary + POINTER_W'(1);
  assign read_data = storage[read_binary[ADDRESS_W-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
