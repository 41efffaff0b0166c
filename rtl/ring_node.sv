// Configuration ring node on ring_clk: framing, ring registers and the ring half of both handshakes.

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        write_flag,       // toggles on every write to 0x00..0x06
  output logic        ring_reset_hold,  // ring reset towards the core
  input  logic        load_request,
  output logic        load_ack,
  output logic [81:0] load_data,  // the write flag and the words
  input  logic        status_request,
  output logic        status_ack,
  input  logic [33:0] status_data
);

  // PORT REGISTERS

  logic       in_valid;
  logic [7:0] in_data;
  logic       rst_n_port;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    rst_n_port <= ring_rst_n;
  end

  logic ring_reset;

  assign ring_reset = !rst_n_port;

  // FRAMING

  logic [1:0]  byte_index;  // position of in_data within its frame
  logic        own_frame;
  logic [7:0]  command;
  logic [7:0]  data_low;
  logic [15:0] read_data;
  logic [15:0] read_value;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !in_valid) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && byte_index == 2'd0) begin
      own_frame <= in_data == 8'd0;
    end
    if (in_valid && byte_index == 2'd1) begin
      command <= in_data;
      read_data <= read_value;
    end
    if (in_valid && byte_index == 2'd2) begin
      data_low <= in_data;
    end
  end

  // FORWARDING

  logic own_read;

  assign own_read = own_frame && command[7];

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= in_valid && !ring_reset;
    case (byte_index)
      2'd0:    ring_out_data <= in_data - 8'd1;
      2'd2:    ring_out_data <= own_read ? read_data[7:0] : in_data;
      2'd3:    ring_out_data <= own_read ? read_data[15:8] : in_data;
      default: ring_out_data <= in_data;
    endcase
  end

  // REGISTERS

  logic [9:0]  origin_x;
  logic [8:0]  origin_y;
  logic [14:0] age3;
  logic [14:0] age2;
  logic [14:0] age1;
  logic [14:0] inactive;
  logic        enable;
  logic        spawn_off;
  logic [15:0] stat_outside;
  logic [15:0] stat_refused;
  logic        stat_loaded;
  logic        stat_held;

  logic        write_strobe;
  logic [14:0] write_value;  // bit 15 is unused by every register

  assign write_strobe = in_valid && byte_index == 2'd3 && own_frame && !command[7];
  assign write_value = {in_data[6:0], data_low};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      origin_x <= 10'd0;
      origin_y <= 9'd0;
      age3 <= 15'd25;
      age2 <= 15'd100;
      age1 <= 15'd400;
      inactive <= 15'd5000;
      enable <= 1'b1;
      spawn_off <= 1'b0;
      write_flag <= 1'b0;
    end else if (write_strobe) begin
      case (command[6:0])
        7'h00:   origin_x <= write_value[9:0];
        7'h01:   origin_y <= write_value[8:0];
        7'h02:   age3 <= write_value[14:0];
        7'h03:   age2 <= write_value[14:0];
        7'h04:   age1 <= write_value[14:0];
        7'h05:   inactive <= write_value[14:0];
        7'h06:   begin
          enable <= write_value[0];
          spawn_off <= write_value[1];
        end
        default: ;
      endcase
      if (command[6:0] <= 7'h06) begin
        write_flag <= !write_flag;
      end
    end
  end

  always_comb begin
    case (in_data[6:0])
      7'h00:   read_value = {6'd0, origin_x};
      7'h01:   read_value = {7'd0, origin_y};
      7'h02:   read_value = {1'b0, age3};
      7'h03:   read_value = {1'b0, age2};
      7'h04:   read_value = {1'b0, age1};
      7'h05:   read_value = {1'b0, inactive};
      7'h06:   read_value = {14'd0, spawn_off, enable};
      7'h10:   read_value = stat_outside;
      7'h11:   read_value = stat_refused;
      7'h12:   read_value = {14'd0, stat_held, stat_loaded};
      default: read_value = 16'd0;
    endcase
  end

  // RESET TOWARDS THE CORE

  // Delayed by one cycle, so the core still sees the ring reset for a full
  // ring_clk cycle after write_flag has been cleared, and re-arms on its final value.
  always_ff @(posedge ring_clk) begin
    ring_reset_hold <= ring_reset;
  end

  // CONFIGURATION LOAD

  // The acknowledge follows the request and needs no reset. The held copy is
  // taken once per request and stays put until the core has read it.
  logic load_request_sync;

  lupus_sync u_load_request_sync (
    .clk (ring_clk),
    .d   (load_request),
    .q   (load_request_sync)
  );

  always_ff @(posedge ring_clk) begin
    load_ack <= load_request_sync;
    if (load_request_sync && !load_ack) begin
      load_data <= {write_flag, spawn_off, enable, inactive, age1, age2, age3, origin_y, origin_x};
    end
  end

  // STATUS COPY

  logic status_request_sync;

  lupus_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // The ring reset returns every copy to 0, and the next copy shows the
  // core's values again.
  always_ff @(posedge ring_clk) begin
    status_ack <= status_request_sync;
    if (ring_reset) begin
      {stat_held, stat_loaded, stat_refused, stat_outside} <= 34'd0;
    end else if (status_request_sync && !status_ack) begin
      {stat_held, stat_loaded, stat_refused, stat_outside} <= status_data;
    end
  end

endmodule
