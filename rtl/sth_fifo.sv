module sth_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             holding,
  output logic             overflow
);

  // the head register counts as one of the DEPTH entries
  localparam int SLOTS = DEPTH - 1;

  logic [SLOTS-1:0][WIDTH-1:0] store;
  logic [SLOTS-1:0]            filled;
  logic [SLOTS-1:0]            write_slot;
  logic [SLOTS-1:0]            read_slot;
  logic [WIDTH-1:0]            read_data;
  logic                        store_full;
  logic                        store_empty;
  logic                        full;
  logic                        accept;
  logic                        advance;
  logic [SLOTS-1:0]            slot_load;
  logic [SLOTS-1:0]            slot_clock;
  logic                        head_load;
  logic                        head_clock;

  assign store_full = |(filled & write_slot);
  assign store_empty = ~|(filled & read_slot);
  assign full = head_valid & store_full;
  assign accept = push & ~full & ~flush;
  assign overflow = push & full & ~flush;
  assign advance = ~store_empty & (~head_valid | pop);
  assign holding = head_valid | (|filled);

  // read select
  always_comb begin
    read_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_data = read_data | (store[i] & {WIDTH{read_slot[i]}});
    end
  end

  // storage, one gated clock a slot
  // the slots have no reset, since a slot is read only while its filled flag is set and the read select is one-hot
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic [WIDTH-1:0] data;

    assign slot_load[i] = accept & write_slot[i];

    sth_icg u_slot_gate (
      .clk(clk),
      .enable(slot_load[i]),
      .test_enable(test_enable),
      .gated_clk(slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      data <= push_data;
    end

    assign store[i] = data;
  end

  // head register
  assign head_load = ~rst_n | (advance & ~flush);

  sth_icg u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= read_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      head_valid <= 1'b0;
    end else if (flush) begin
      filled <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      head_valid <= 1'b0;
    end else begin
      filled <= (filled & ~({SLOTS{advance}} & read_slot)) | ({SLOTS{accept}} & write_slot);
      if (accept) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (advance) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      head_valid <= advance | (head_valid & ~pop);
    end
  end

endmodule
