// Queue of a flop head stage in front of the 128-entry queue memory.
// A push goes straight into the head stage when the memory holds nothing and the head is free, and
// into the memory otherwise. The memory is read ahead into the macro's own output register, and that
// entry moves into the head stage as soon as the head is free, so the head refills every cycle.
module rsf_ram_fifo (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [rsf_pkg::SLOT_W-1:0] push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [rsf_pkg::SLOT_W-1:0] head_data,
  output logic                       empty,
  output logic                       full
);

  // Entries in the memory, counting the one shown on the read data until the head stage takes it
  logic [7:0] stored;
  logic [7:0] stored_above;
  logic [7:0] stored_below;
  logic       stored_none;
  logic       stored_one;
  logic       stored_all;
  logic       grow;
  logic       shrink;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [6:0] read_address_after;
  logic [6:0] read_address_next;
  logic       fetched;

  logic head_free;
  logic capture;
  logic direct;
  logic memory_write;
  logic read_enable;
  logic head_load;
  logic head_clk;

  logic [rsf_pkg::SLOT_W-1:0] read_data;

  assign head_free    = !head_valid || pop;
  assign capture      = fetched && head_free;
  assign direct       = push && stored_none && head_free;
  assign memory_write = push && !direct;
  assign head_load    = capture || direct;

  // The entry on the read data is read again every cycle until the head takes it, because the macro's
  // read data is not relied on to hold while ren_in is low. The next address is kept in a register,
  // so the late pop only selects between two registers.
  assign read_address_next = capture ? read_address_after : read_address;
  assign read_enable       = !stored_none && !(stored_one && capture);

  // Fill, kept with its neighbours in registers so that the late capture only selects
  assign grow   = memory_write && !capture;
  assign shrink = capture && !memory_write;

  rsf_queue_ram u_ram (
    .clk           (clk),
    .write_enable  (memory_write),
    .write_address (write_address),
    .write_data    (push_data),
    .read_enable   (read_enable),
    .read_address  (read_address_next),
    .read_data     (read_data)
  );

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored             <= 8'd0;
      stored_above       <= 8'd1;
      stored_below       <= 8'hff;
      stored_none        <= 1'b1;
      stored_one         <= 1'b0;
      stored_all         <= 1'b0;
      write_address      <= 7'd0;
      read_address       <= 7'd0;
      read_address_after <= 7'd1;
      fetched            <= 1'b0;
      head_valid         <= 1'b0;
    end else begin
      if (grow) begin
        stored       <= stored_above;
        stored_above <= stored_above + 8'd1;
        stored_below <= stored;
      end else if (shrink) begin
        stored       <= stored_below;
        stored_above <= stored;
        stored_below <= stored_below - 8'd1;
      end
      stored_none <= (stored_none && !memory_write) || (stored_one && shrink);
      stored_one  <= (stored_none && memory_write) || (stored_one && !grow && !shrink)
                  || (stored == 8'd2 && shrink);
      stored_all  <= (stored_all && !shrink) || (stored == 8'd127 && grow);
      if (memory_write) begin
        write_address <= write_address + 7'd1;
      end
      if (capture) begin
        read_address       <= read_address_after;
        read_address_after <= read_address_after + 7'd1;
      end
      fetched    <= read_enable;
      head_valid <= head_load || (head_valid && !pop);
    end
  end

  // head stage
  rsf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= fetched ? read_data : push_data;
  end

  assign empty = !head_valid && stored_none;
  assign full  = stored_all;

endmodule
