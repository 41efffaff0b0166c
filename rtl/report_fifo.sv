// Report FIFO of 32 entries with reservations, driving the trk report port.

module report_fifo (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        fifo_reserve,
  input  logic        fifo_push,
  input  logic        fifo_push_reserved,
  input  logic [47:0] fifo_push_data,
  input  logic        fifo_release,
  output logic        fifo_event_room,
  output logic        fifo_drop_room,
  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [47:0] trk_data
);

  // STORAGE

  logic [47:0] entries [32];
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [5:0]  count;  // entries holding a report
  logic [6:0]  free;   // entries neither full nor reserved, bit 6 is the sign

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      entries[write_index] <= fifo_push_data;
    end
  end

  // PORT

  // trk_ready is seen one cycle late, so a transfer is known only in the cycle
  // after trk_valid. trk_valid is held low in that cycle to avoid sending the
  // head twice, which limits the port to one report every two cycles.
  logic ready_port;
  logic offered;
  logic taken;

  always_ff @(posedge clk) begin
    ready_port <= trk_ready;
  end

  assign taken = offered && ready_port;

  logic [4:0] read_index_next;
  logic [5:0] count_held;
  logic [6:0] free_next;

  assign read_index_next = read_index + {4'd0, taken};
  assign count_held = count - {5'd0, taken};
  assign free_next = free
                     + {6'd0, taken}
                     + {6'd0, fifo_release}
                     - {6'd0, fifo_reserve}
                     - {6'd0, fifo_push && !fifo_push_reserved};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      trk_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      trk_valid <= !trk_valid && count_held != 6'd0;
      offered <= trk_valid;
    end
  end

  always_ff @(posedge clk) begin
    trk_data <= entries[read_index_next];
  end

  // POINTERS AND ROOM

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= 5'd0;
      read_index <= 5'd0;
      count <= 6'd0;
      free <= 7'd32;
      fifo_event_room <= 1'b1;
      fifo_drop_room <= 1'b1;
    end else begin
      if (fifo_push) begin
        write_index <= write_index + 5'd1;
      end
      read_index <= read_index_next;
      count <= count_held + {5'd0, fifo_push};
      free <= free_next;
      fifo_event_room <= !free_next[6] && free_next >= 7'd2;
      // A reservation can land in the cycle after the flag was judged, so a drop
      // leaves one more entry in hand than an event does.
      fifo_drop_room <= !free_next[6] && free_next >= 7'd3;
    end
  end

endmodule
