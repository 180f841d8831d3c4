module drs_rx_fifo (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        word_phase,
  input  logic        write_enable,
  input  logic [1:0]  write_address,
  output logic        valid_registered,
  input  logic [1:0]  read_address,
  output logic [15:0] read_word
);

  logic [7:0]  data_q;
  logic        valid_q;
  logic [7:0]  rx_byte;
  logic [7:0]  first_word;
  logic [15:0] storage [4];

  // input registers at the pins
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      data_q <= 8'h00;
      valid_q <= 1'b0;
    end else begin
      data_q <= rx_data;
      valid_q <= rx_valid;
    end
  end

  assign valid_registered = valid_q;
  assign rx_byte = valid_q ? data_q : 8'h00;

  // word pair
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      first_word <= 8'h00;
    end else if (!word_phase) begin
      first_word <= rx_byte;
    end
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        storage[entry] <= 16'h0000;
      end
    end else if (write_enable) begin
      storage[write_address] <= {rx_byte, first_word};
    end
  end

  // read by clk_core only at entries that its synchronized write pointer shows as written
  assign read_word = storage[read_address];

endmodule
