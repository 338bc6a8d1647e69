// AXI4 read master

module occ_axi_read
  import occ_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // AR channel
  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // R channel, rid bit 1 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Vector bursts
  input  logic         vector_request_valid,
  output logic         vector_request_ready,
  input  logic [39:0]  vector_request_address,
  input  logic [3:0]   vector_request_length,
  output logic         vector_beat_valid,
  output logic [255:0] vector_beat_data,
  input  logic         vector_burst_done,

  // Tile bursts
  input  logic         tile_request_valid,
  output logic         tile_request_ready,
  input  logic [39:0]  tile_request_address,
  output logic         tile_beat_valid,
  output logic [255:0] tile_beat_data,

  // Frame counter events
  output logic         tile_fetch_event,
  output logic         axi_error_event
);

  localparam int OUTSTANDING_BITS = 6;
  localparam logic [3:0] STREAK_LIMIT = 4'd15;
  localparam logic [7:0] TILE_LENGTH = 8'd7;

  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [3:0] tile_streak;
  logic [2:0] tile_beat_count;
  logic issue_open;
  logic grant_tile;
  logic grant_vector;
  logic burst_load;
  logic beat_accept;
  logic beat_valid;
  logic beat_id;
  logic [1:0] beat_resp;
  logic [255:0] beat_data;
  logic tile_burst_done;
  logic address_valid;
  logic read_ready;

  // Arbitrate the AR slot
  // A burst loads only into an empty slot, so m_axi_arready never reaches the request handshakes.
  // Tiles win unless a vector burst has waited through STREAK_LIMIT tile grants.
  assign issue_open = !address_valid && (outstanding < OUTSTANDING_BITS'(OUTSTANDING_BURSTS));
  assign grant_tile = tile_request_valid && !(vector_request_valid && tile_streak == STREAK_LIMIT);
  assign grant_vector = vector_request_valid && !grant_tile;
  assign tile_request_ready = issue_open && grant_tile;
  assign vector_request_ready = issue_open && grant_vector;
  assign burst_load = issue_open && (grant_tile || grant_vector);

  // Count tile grants over a waiting vector burst
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_streak <= '0;
    end else if (burst_load) begin
      if (grant_tile && vector_request_valid) begin
        tile_streak <= tile_streak + 4'd1;
      end else begin
        tile_streak <= '0;
      end
    end
  end

  // AR slot
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      m_axi_arid <= ID_VECTOR;
      m_axi_arlen <= '0;
    end else if (burst_load) begin
      address_valid <= 1'b1;
      m_axi_arid <= grant_tile ? ID_TILE : ID_VECTOR;
      m_axi_arlen <= grant_tile ? TILE_LENGTH : {4'd0, vector_request_length};
    end else if (m_axi_arready) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      m_axi_araddr <= grant_tile ? tile_request_address : vector_request_address;
    end
  end

  // Count outstanding bursts
  // A burst counts from its load into the AR slot until the cycle after its last beat leaves the beat
  // stage, which overstates the count by a cycle or two and so never lets more than 32 be in flight.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding
                     + OUTSTANDING_BITS'(burst_load)
                     - OUTSTANDING_BITS'(vector_burst_done)
                     - OUTSTANDING_BITS'(tile_burst_done);
    end
  end

  // Drop rready for the second word of a vector beat
  assign beat_accept = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !(beat_accept && !m_axi_rid[0]);
    end
  end

  // Hold both handshakes low while the synchronized reset is asserted
  // The registers clear only at the first edge at which the reset acts, one cycle late for the ports.
  assign m_axi_arvalid = address_valid && !reset;
  assign m_axi_rready = read_ready && !reset;

  // Register the accepted beat
  // Every use of a beat works from this stage, so the R channel inputs only reach these flops and rready.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= m_axi_rid[0];
    beat_resp <= m_axi_rresp;
    beat_data <= m_axi_rdata;
  end

  // Route beats by ID
  // Both streams see a beat in the cycle after its acceptance.
  assign vector_beat_valid = beat_valid && !beat_id;
  assign vector_beat_data = beat_data;
  assign tile_beat_valid = beat_valid && beat_id;
  assign tile_beat_data = beat_data;
  assign tile_burst_done = tile_beat_valid && tile_beat_count == 3'd7;

  // Count tile beats
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_beat_count <= '0;
    end else if (tile_beat_valid) begin
      tile_beat_count <= tile_beat_count + 3'd1;
    end
  end

  // Event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_fetch_event <= 1'b0;
    end else begin
      tile_fetch_event <= m_axi_arvalid && m_axi_arready && m_axi_arid == ID_TILE;
    end
  end

  // Keep the error pulse out of the core reset, so that a beat accepted at the edge where the synchronized
  // reset begins still reaches STATUS. beat_valid is reset, so the pulse is known one edge later.
  always_ff @(posedge clk) begin
    axi_error_event <= beat_valid && beat_resp != 2'b00;
  end

endmodule
