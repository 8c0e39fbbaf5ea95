// Pending-head queue of one VC
module rip_pending_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 12,
  localparam int SLOT_W = 6,
  localparam int COUNT_W = 7
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] front
);

  logic [(1 << SLOT_W)-1:0][WIDTH-1:0] storage;
  logic [SLOT_W-1:0]           write_pointer;
  logic [SLOT_W-1:0]           read_pointer;
  logic [COUNT_W-1:0]          count;

  // entries, written with an enable on D
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    always_ff @(posedge clk) begin
      if (push && (write_pointer == SLOT_W'(i))) begin
        value <= push_data;
      end
    end

    assign storage[i] = value;
  end

  // entries past the depth read as zero
  for (genvar i = DEPTH; i < (1 << SLOT_W); i++) begin : g_unused
    assign storage[i] = '0;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        if (write_pointer == SLOT_W'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + SLOT_W'(1);
        end
      end

      if (pop) begin
        if (read_pointer == SLOT_W'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + SLOT_W'(1);
        end
      end

      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  assign empty = (count == '0);
  assign front = storage[read_pointer];

endmodule
