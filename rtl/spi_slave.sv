// SPI mode 0 slave shifter with a toggle handshake into the core clock.
module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // REQUEST, held until the next transfer
  output logic        request_toggle,
  output logic [1:0]  request_kind,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,

  // READ RESPONSE, held by the core side
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_READ_DONE = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  logic        transfer_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift_in;
  logic        is_read;
  logic        response_ready;
  logic [4:0]  read_bit;
  logic        miso_q;
  logic        response_synced;
  logic        command_done;
  logic        write_done;
  logic        read_done;

  // The shifter has no synchronizer because spi_sck stops between transfers.
  // It is cleared while spi_cs_n is high and leaves reset as spi_cs_n falls.
  assign transfer_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

  assign command_done = bit_count == 6'd7;
  assign write_done = bit_count == 6'd39 && !is_read;
  assign read_done = bit_count == 6'd47 && is_read;

  // SHIFTER
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      is_read <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 1'b1;
      end
      if (command_done) begin
        is_read <= shift_in[6];
      end
      if (bit_count == 6'd15) begin
        response_ready <= response_synced == request_toggle;
      end
    end
  end

  // The data bits of a write stay in the shift register after the transfer,
  // which makes it the held word of the handshake. The next transfer's first
  // edge comes at least 100 ns (the spi_cs_n high time) after the toggle, and
  // the core side takes the word within four clk cycles of the toggle.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[30:0], spi_mosi};
    end
  end

  assign request_data = shift_in;

  // MISO
  // Each read bit leaves on the rising edge after the one that loaded it, the
  // first on the edge that samples the last turnaround bit, so the pad has
  // the rest of the period against the master's next rising edge. The bits
  // are taken straight from the held response word.
  assign read_bit = 5'(6'd46 - bit_count);

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso_q <= 1'b0;
    end else if (bit_count == 6'd15 && is_read) begin
      miso_q <= (response_synced == request_toggle) && response_data[31];
    end else if (bit_count >= 6'd16 && bit_count <= 6'd46 && is_read) begin
      miso_q <= response_ready && response_data[read_bit];
    end else begin
      miso_q <= 1'b0;
    end
  end

  // REQUESTS
  // These registers keep their value across spi_cs_n so that the core side
  // never sees a toggle that a transfer did not make. Kind and address of a
  // write are set with its command byte and read by the core side only after
  // the toggle at its last bit.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_kind <= KIND_READ;
      request_address <= '0;
    end else if (command_done) begin
      request_toggle <= request_toggle ^ shift_in[6];
      request_kind <= shift_in[6] ? KIND_READ : KIND_WRITE;
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_done || read_done) begin
      request_toggle <= !request_toggle;
      request_kind <= is_read ? KIND_READ_DONE : KIND_WRITE;
    end
  end

  sync_2ff u_response_sync (
    .clk  (spi_clk),
    .rst_n(rst_n),
    .d    (response_toggle),
    .q    (response_synced)
  );

  assign spi_miso = miso_q;

endmodule
