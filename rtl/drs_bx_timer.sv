module drs_bx_timer
  import drs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fcmd_bx_reset,
  output logic       aligned,
  output logic [1:0] slot,
  output logic [11:0] bx_number,
  output logic [8:0] row_counter,
  output logic       bx_reset_slip
);

  logic bx_reset_q;
  logic load_pending;
  logic last_slot;
  logic clear_bx;

  // input register at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_reset_q <= 1'b0;
    end else begin
      bx_reset_q <= fcmd_bx_reset;
    end
  end

  assign last_slot = (slot == 2'd2);
  assign clear_bx = load_pending || bx_reset_q;
  assign bx_reset_slip = aligned && bx_reset_q && !last_slot;

  // the row and slot counters are never loaded once aligned, because an orbit is not a multiple of 512 rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      slot <= 2'd0;
      bx_number <= 12'd0;
      row_counter <= 9'd0;
      load_pending <= 1'b0;
    end else if (!aligned) begin
      if (bx_reset_q) begin
        aligned <= 1'b1;
      end
    end else if (last_slot) begin
      slot <= 2'd0;
      row_counter <= row_counter + 9'd1;
      load_pending <= 1'b0;
      if (clear_bx || bx_number == 12'(ORBIT_BX - 1)) begin
        bx_number <= 12'd0;
      end else begin
        bx_number <= bx_number + 12'd1;
      end
    end else begin
      slot <= slot + 2'd1;
      if (bx_reset_q) begin
        load_pending <= 1'b1;
      end
    end
  end

endmodule
