// Configuration register file with the frame shadow and the burst copy.
// A synchronized request from the configuration receiver writes one main
// register and is acknowledged until the request falls. The shadow takes the
// whole main file at a frame start's commit point once the host has committed
// it with CTRL bit 15. The packetizer reads the command table from the shadow
// and registers 0 to 7 from the burst copy, which takes them from the shadow
// when a line event is taken. Bits that no field uses are not stored and read
// as zero. Each byte of every copy has its own clock gate, opened by the
// register's write or by the copy's load, so that the file takes no clock
// while it holds.
module ldb_regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              req,
  input  logic [5:0]        addr,
  input  logic [15:0]       data,
  output logic              ack,
  input  logic              frame_start,
  input  logic              burst_load,
  output logic [63:0][15:0] shadow,
  output logic [7:0][15:0]  burst
);

  // register defaults
  localparam logic [15:0] CTRL_DEFAULT = 16'h0001;
  localparam logic [15:0] HACT_A_DEFAULT = 16'd1920;
  localparam logic [15:0] HACT_B_DEFAULT = 16'd1280;
  localparam logic [15:0] HBP_B_DEFAULT = 16'd772;
  localparam logic [15:0] HSA_DEFAULT = 16'd114;
  localparam logic [15:0] DT_PIXEL_DEFAULT = 16'h003E;
  localparam logic [15:0] BLANK_DT_DEFAULT = 16'h0019;

  // Stored bits. HACT keeps bits 10:2 only, because a line is a whole number
  // of four-pixel words and at most 1920 pixels wide. CTRL bit 15 is the
  // commit flag.
  localparam int COMMIT_BIT = 15;
  localparam int BURST_REGISTERS = 8;
  localparam logic [15:0] CTRL_BITS = 16'h80C7;
  localparam logic [15:0] HACT_BITS = 16'h07FC;
  localparam logic [15:0] COUNT_BITS = 16'hFFFF;
  localparam logic [15:0] DT_BITS = 16'h003F;
  localparam logic [15:0] CMD_COUNT_BITS = 16'hFFFF;
  localparam logic [15:0] CMD_HEAD_BITS = 16'hFFFF;
  localparam logic [15:0] CMD_DATA_BITS = 16'h00FF;

  function automatic logic [15:0] default_of(int index);
    case (index)
      0: return CTRL_DEFAULT;
      1: return HACT_A_DEFAULT;
      2: return HACT_B_DEFAULT;
      3: return HBP_B_DEFAULT;
      4: return HSA_DEFAULT;
      5: return DT_PIXEL_DEFAULT;
      7: return BLANK_DT_DEFAULT;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] bits_of(int index);
    case (index)
      0: return CTRL_BITS;
      1: return HACT_BITS;
      2: return HACT_BITS;
      3: return COUNT_BITS;
      4: return COUNT_BITS;
      5: return DT_BITS;
      6: return CMD_COUNT_BITS;
      7: return DT_BITS;
      default: return (index % 2 == 0) ? CMD_HEAD_BITS : CMD_DATA_BITS;
    endcase
  endfunction

  logic       req_sync;
  logic [1:0] settle;
  logic       stale;
  logic       write;
  logic       commit;
  logic       commit_point;
  logic       load;

  ldb_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // A request that is already high when we leave reset may have been written
  // before the reset, so it is acknowledged without a write. The synchronizer
  // reads 0 for two cycles after reset, and settle keeps that from clearing
  // stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      stale <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~req_sync) begin
        stale <= 1'b0;
      end
    end
  end

  assign write = req_sync & ~ack & ~stale;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // A host that rewrites the file needs more than a line for it, so a group
  // of writes can span a frame start. The shadow therefore takes the main
  // file only at a frame start with a commit pending, and that load clears
  // the commit, so every frame sees either the old or the whole new set. The
  // load comes in the cycle of the frame start's line event, whether or not
  // the packetizer is free to take it, so that its time after VS rises at
  // link A is fixed and the host knows when it may start its next group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_point <= 1'b0;
    end else begin
      commit_point <= frame_start;
    end
  end

  assign load = commit_point & commit;

  // main, shadow and burst registers
  for (genvar index = 0; index < 64; index++) begin : g_register
    localparam logic [15:0] BITS = bits_of(index);
    localparam logic [15:0] DEFAULT = default_of(index);
    localparam logic [15:0] GATED = (index == 0) ? BITS & ~(16'd1 << COMMIT_BIT) : BITS;

    logic       select;
    logic [1:0] main_clk;
    logic [1:0] shadow_clk;
    logic [1:0] burst_clk;

    assign select = write & (addr == 6'(index));

    // Clock gates, one for each byte that holds gated bits. The gates stay
    // open while the domain is in reset, so that each register sees clock
    // edges with its reset asserted, as the ungated ones do. A simulator
    // that starts with the reset already low sees no falling edge of it.
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte
      if (GATED[8*byte_index +: 8] != 8'h00) begin : g_gated
        ldb_bank_gate u_main_gate (
          .clk       (clk),
          .enable    (select | ~rst_n),
          .scan_en   (scan_en),
          .gated_clk (main_clk[byte_index])
        );

        ldb_bank_gate u_shadow_gate (
          .clk       (clk),
          .enable    (load | ~rst_n),
          .scan_en   (scan_en),
          .gated_clk (shadow_clk[byte_index])
        );

        if (index < BURST_REGISTERS) begin : g_burst_gate
          ldb_bank_gate u_burst_gate (
            .clk       (clk),
            .enable    (burst_load | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (burst_clk[byte_index])
          );
        end else begin : g_none
          assign burst_clk[byte_index] = 1'b0;
        end
      end else begin : g_free
        assign main_clk[byte_index] = 1'b0;
        assign shadow_clk[byte_index] = 1'b0;
        assign burst_clk[byte_index] = 1'b0;
      end
    end

    for (genvar b = 0; b < 16; b++) begin : g_bit
      if (BITS[b]) begin : g_stored
        logic main_bit;

        // The commit flag is kept as CTRL's stored bit 15, so that it takes
        // the held write data through the same crossing as every main bit. A
        // write with the bit low leaves a pending commit alone.
        if ((index == 0) && (b == COMMIT_BIT)) begin : g_commit
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              main_bit <= 1'b0;
            end else if (select & data[b]) begin
              main_bit <= 1'b1;
            end else if (commit_point) begin
              main_bit <= 1'b0;
            end
          end

          assign commit = main_bit;
          assign shadow[index][b] = 1'b0;
          assign burst[index][b] = 1'b0;
        end else begin : g_setting
          logic shadow_bit;

          always_ff @(posedge main_clk[b / 8] or negedge rst_n) begin
            if (!rst_n) begin
              main_bit <= DEFAULT[b];
            end else begin
              main_bit <= data[b];
            end
          end

          always_ff @(posedge shadow_clk[b / 8] or negedge rst_n) begin
            if (!rst_n) begin
              shadow_bit <= DEFAULT[b];
            end else begin
              shadow_bit <= main_bit;
            end
          end

          assign shadow[index][b] = shadow_bit;

          if (index < BURST_REGISTERS) begin : g_burst
            logic burst_bit;

            always_ff @(posedge burst_clk[b / 8] or negedge rst_n) begin
              if (!rst_n) begin
                burst_bit <= DEFAULT[b];
              end else begin
                burst_bit <= shadow_bit;
              end
            end

            assign burst[index][b] = burst_bit;
          end
        end
      end else begin : g_unused
        assign shadow[index][b] = 1'b0;

        if (index < BURST_REGISTERS) begin : g_no_burst
          assign burst[index][b] = 1'b0;
        end
      end
    end
  end

endmodule
