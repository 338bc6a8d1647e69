// Label map arbiter and macro

module occ_label_map (
  input  logic        clk,
  input  logic        reset,

  input  logic        output_read_valid,
  output logic        output_read_ready,
  input  logic [7:0]  output_read_address,
  output logic        output_read_data_valid,
  output logic [63:0] output_read_data,

  input  logic        update_valid,
  output logic        update_ready,
  input  logic [7:0]  update_address,
  input  logic [4:0]  update_index,
  input  logic [1:0]  update_label,

  input  logic        band_read_valid,
  output logic        band_read_ready,
  input  logic [7:0]  band_read_address,
  output logic        band_read_data_valid,
  output logic [63:0] band_read_data,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  logic update_write_pending;
  logic [7:0] pending_address;
  logic [4:0] pending_index;
  logic [1:0] pending_label;
  logic port_free;
  logic output_grant;
  logic update_grant;
  logic band_grant;
  logic write_grant;
  logic [63:0] macro_read_data;
  logic [63:0] updated_word;
  logic chip_enable;
  logic write_enable;
  logic [7:0] address;
  logic [63:0] macro_write_data;

  // Grant in fixed priority
  assign port_free = !update_write_pending && !reset;
  assign output_read_ready = port_free;
  assign update_ready = port_free && !output_read_valid;
  assign band_read_ready = port_free && !output_read_valid && !update_valid;
  assign write_ready = port_free && !output_read_valid && !update_valid && !band_read_valid;

  assign output_grant = output_read_valid && output_read_ready;
  assign update_grant = update_valid && update_ready;
  assign band_grant = band_read_valid && band_read_ready;
  assign write_grant = write_valid && write_ready;

  // Track the write half of an update
  always_ff @(posedge clk) begin
    if (reset) begin
      update_write_pending <= 1'b0;
      output_read_data_valid <= 1'b0;
      band_read_data_valid <= 1'b0;
    end else begin
      update_write_pending <= update_grant;
      output_read_data_valid <= output_grant;
      band_read_data_valid <= band_grant;
    end
  end

  // Keep the update request for the cycle after its grant, the only cycle that uses it
  always_ff @(posedge clk) begin
    pending_address <= update_address;
    pending_index <= update_index;
    pending_label <= update_label;
  end

  // Replace one label of the word read for the update
  // Select each field by a compare, not by a write at a variable offset. Yosys turns such a write
  // into an over-wide part-select that Verilator reads without its offset.
  for (genvar field = 0; field < 32; field++) begin : g_field
    assign updated_word[2*field +: 2] = (pending_index == 5'(field)) ? pending_label
                                                                      : macro_read_data[2*field +: 2];
  end

  // Drive the macro
  assign chip_enable = output_grant || update_grant || band_grant || write_grant || update_write_pending;
  assign write_enable = write_grant || update_write_pending;

  always_comb begin
    if (update_write_pending) begin
      address = pending_address;
    end else if (output_grant) begin
      address = output_read_address;
    end else if (update_grant) begin
      address = update_address;
    end else if (band_grant) begin
      address = band_read_address;
    end else begin
      address = write_address;
    end
  end

  assign macro_write_data = update_write_pending ? updated_word : write_data;

  occ_sram_labelmap u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  assign output_read_data = macro_read_data;
  assign band_read_data = macro_read_data;

endmodule
