// Route queue of one VC
module rip_route_queue #(
  parameter int WIDTH = 47,
  localparam int ENTRIES = 3
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             issue,
  input  logic             release_front,
  input  logic             rewind,
  output logic [1:0]       visible_count,
  output logic             route_present,
  output logic [WIDTH-1:0] route
);

  logic [ENTRIES-1:0][WIDTH-1:0] storage;
  logic [1:0]                    write_pointer;
  logic [1:0]                    free_pointer;
  logic [1:0]                    request_pointer;
  logic [1:0]                    count;
  logic [1:0]                    issued;
  logic [WIDTH-1:0]              stored_route;

  // entries in packet order, each behind its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] value;

    assign entry_write = (write && (write_pointer == 2'(i))) || !reset_n;

    rip_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign storage[i] = value;
  end

  // write, request and free pointers modulo three
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      free_pointer <= '0;
      request_pointer <= '0;
      count <= '0;
      issued <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end

      if (release_front) begin
        free_pointer <= (free_pointer == 2'd2) ? 2'd0 : free_pointer + 2'd1;
      end

      // a denial rewinds to the oldest entry
      if (rewind) begin
        request_pointer <= free_pointer;
        issued <= '0;
      end else begin
        if (issue) begin
          request_pointer <= (request_pointer == 2'd2) ? 2'd0 : request_pointer + 2'd1;
        end
        issued <= issued + 2'(issue) - 2'(release_front);
      end

      if (write && !release_front) begin
        count <= count + 2'd1;
      end else if (release_front && !write) begin
        count <= count - 2'd1;
      end
    end
  end

  // the entry being written is seen in the same cycle
  assign visible_count = count + 2'(write);
  assign route_present = (visible_count != issued);
  always_comb begin
    case (request_pointer)
      2'd1:    stored_route = storage[1];
      2'd2:    stored_route = storage[2];
      default: stored_route = storage[0];
    endcase
  end

  assign route = (count == issued) ? write_data : stored_route;

endmodule
