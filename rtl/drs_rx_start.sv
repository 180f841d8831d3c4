module drs_rx_start
  import drs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       aligned,
  input  logic [1:0] slot,
  input  logic [2:0] write_pointer_gray,
  input  logic       run_acknowledge,
  output logic       run_request,
  output logic [1:0] read_address,
  output logic       row_capture,
  output logic       running,
  output logic       started_once,
  output logic       restart,
  output logic [1:0] start_fill,
  output logic [1:0] rx_phase
);

  logic [2:0] gray_synced;
  logic [2:0] gray_previous;
  logic       acknowledge_synced;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] fill;
  logic       stopping;
  logic       fill_usable;
  logic       start;

  // crossings from clk_rx
  drs_sync #(.WIDTH(3)) u_sync_pointer (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_pointer_gray),
    .q(gray_synced)
  );

  drs_sync u_sync_acknowledge (
    .clk(clk),
    .rst_n(rst_n),
    .d(run_acknowledge),
    .q(acknowledge_synced)
  );

  // gray to binary
  assign write_pointer[2] = gray_synced[2];
  assign write_pointer[1] = gray_synced[2] ^ gray_synced[1];
  assign write_pointer[0] = gray_synced[2] ^ gray_synced[1] ^ gray_synced[0];

  assign fill = write_pointer - read_pointer;
  assign fill_usable = (fill != 3'd0) && !fill[2];

  // start, read and stop decisions
  assign start = run_request && !running && acknowledge_synced && (slot == 2'd0) && (fill >= 3'(START_FILL));
  assign row_capture = running && acknowledge_synced && (slot == 2'd2) && fill_usable;
  assign restart = running && (!acknowledge_synced || ((slot == 2'd2) && !fill_usable));
  assign read_address = read_pointer[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      running <= 1'b0;
      stopping <= 1'b0;
      read_pointer <= 3'd0;
      start_fill <= 2'd0;
      started_once <= 1'b0;
    end else if (restart) begin
      run_request <= 1'b0;
      running <= 1'b0;
      stopping <= 1'b1;
      read_pointer <= 3'd0;
    end else if (row_capture) begin
      read_pointer <= read_pointer + 3'd1;
    end else if (start) begin
      running <= 1'b1;
      start_fill <= fill[1:0];
      started_once <= 1'b1;
    end else if (stopping) begin
      if (!acknowledge_synced) begin
        stopping <= 1'b0;
        run_request <= 1'b1;
      end
    end else if (!run_request && aligned) begin
      run_request <= 1'b1;
    end
  end

  // slot of each synchronized pointer step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_previous <= 3'd0;
      rx_phase <= 2'd0;
    end else begin
      gray_previous <= gray_synced;
      if (run_request && gray_synced != gray_previous) begin
        rx_phase <= slot;
      end
    end
  end

endmodule
