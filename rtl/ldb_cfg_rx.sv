// Configuration packet receiver on link A's reserved bit.
// We shift in RES during vertical blanking, hunt for the 0xD5 start byte and
// then take 32 more bits through a serial CRC-8, which ends at zero for a good
// packet. A good packet is held in addr/data and offered to the core with a
// four-phase req/ack handshake.
module ldb_cfg_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_res,
  input  logic        pix_vs,
  input  logic        pix_de,
  input  logic        pix_valid,
  output logic        req,
  output logic [5:0]  addr,
  output logic [15:0] data,
  input  logic        ack,
  output logic        err
);

  localparam logic [7:0] START_BYTE = 8'hD5;
  localparam logic [7:0] CRC_POLY = 8'h07;

  logic        ack_sync;
  logic        bit_valid;
  logic        taking;
  logic [4:0]  count;
  logic [30:0] shift;
  logic [31:0] shift_next;
  logic [7:0]  crc;
  logic [7:0]  crc_next;
  logic        start_seen;
  logic        packet_end;
  logic        packet_good;
  logic        idle;
  logic        accept;

  ldb_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign bit_valid = pix_valid & pix_vs & ~pix_de;
  assign shift_next = {shift, pix_res};
  assign crc_next = {crc[6:0], 1'b0} ^ ((crc[7] ^ pix_res) ? CRC_POLY : 8'h00);

  assign start_seen = bit_valid & ~taking & (count == 5'd7) & (shift_next[7:0] == START_BYTE);
  assign packet_end = bit_valid & taking & (count == 5'd31);
  assign packet_good = (crc_next == 8'h00) & (shift_next[31:30] == 2'b00);
  assign idle = ~req & ~ack_sync;
  assign accept = packet_end & packet_good & idle;

  // bit stream
  always_ff @(posedge clk) begin
    if (bit_valid) begin
      shift <= shift_next[30:0];
    end
  end

  // The CRC register is only read while taking, and start_seen clears it
  // first, so it needs no reset.
  always_ff @(posedge clk) begin
    if (start_seen) begin
      crc <= 8'h00;
    end else if (bit_valid) begin
      crc <= crc_next;
    end
  end

  // hunt and take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      count <= 5'd0;
    end else if (!bit_valid) begin
      taking <= 1'b0;
      count <= 5'd0;
    end else if (start_seen) begin
      taking <= 1'b1;
      count <= 5'd0;
    end else if (packet_end) begin
      taking <= 1'b0;
      count <= 5'd0;
    end else if (taking | (count != 5'd7)) begin
      count <= count + 5'd1;
    end
  end

  // Address and data have no reset, so that a reset on either side of the
  // handshake can never change the word behind a raised request.
  always_ff @(posedge clk) begin
    if (accept) begin
      addr <= shift_next[29:24];
      data <= shift_next[23:8];
    end
  end

  // handshake and errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      err <= 1'b0;
    end else begin
      err <= packet_end & ~accept;
      if (accept) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

endmodule
