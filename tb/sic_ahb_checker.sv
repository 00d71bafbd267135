// AHB-Lite slave response rules, checked at the pins of sic_top
`timescale 1ns/1ps

module sic_ahb_checker
  import sic_tb_pkg::*;
(
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic [31:0] hrdata,
  input logic        hresp
);

  typedef enum int {PHASE_NONE, PHASE_IDLE, PHASE_WRITE, PHASE_READ} phase_t;

  phase_t phase = PHASE_NONE;
  bit     tones_write = 0;
  int     waits = 0;
  bit     error_first = 0;
  int     reset_samples = 0;
  bit     released_once = 0;

  int     reads_checked = 0;
  int     writes_checked = 0;
  int     errors_checked = 0;
  int     idles_checked = 0;

  // Values are sampled at the rising edge, before the slave updates them.
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (reset_samples > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        bench_error($sformatf("AHB: hreadyout=%b hresp=%b while hresetn is asserted", hreadyout, hresp));
      reset_samples++;
      phase       = PHASE_NONE;
      waits       = 0;
      error_first = 0;
    end else begin
      reset_samples = 0;
      released_once = 1;

      if ($isunknown(hreadyout) || $isunknown(hresp))
        bench_error($sformatf("AHB: unknown hreadyout=%b or hresp=%b after reset", hreadyout, hresp));

      if (phase != PHASE_NONE) begin
        if (hreadyout === 1'b0) begin
          if (hresp === 1'b1) begin
            if (error_first)
              bench_error("AHB: ERROR response longer than two cycles");
            // A TONES write can only be refused for its value once the data phase has begun,
            // and with registered outputs that takes one wait state before the ERROR.
            if (waits > 0 && !tones_write)
              bench_error("AHB: ERROR response after a wait state");
            error_first = 1;
          end else begin
            if (error_first)
              bench_error("AHB: hresp fell between the two cycles of an ERROR response");
            if (phase == PHASE_IDLE)
              bench_error("AHB: wait state in an IDLE or BUSY transfer");
            waits++;
            if (waits > 1)
              bench_error("AHB: more than one wait state");
          end
        end else begin
          if (hresp === 1'b1) begin
            if (!error_first)
              bench_error("AHB: ERROR response without its first cycle");
            if (phase == PHASE_IDLE)
              bench_error("AHB: ERROR response to an IDLE or BUSY transfer");
            errors_checked++;
          end else begin
            if (error_first)
              bench_error("AHB: ERROR response without its second cycle");
            else if (phase == PHASE_READ) begin
              if (waits != 1)
                bench_error($sformatf("AHB: read completed after %0d wait states, not 1", waits));
              if ($isunknown(hrdata))
                bench_error($sformatf("AHB: unknown read data %h", hrdata));
              reads_checked++;
            end else if (phase == PHASE_WRITE) begin
              if (waits != (tones_write ? 1 : 0))
                bench_error($sformatf("AHB: %s write completed after %0d wait states, not %0d",
                                      tones_write ? "TONES" : "a", waits, tones_write ? 1 : 0));
              writes_checked++;
            end
            else
              idles_checked++;
          end
          phase       = PHASE_NONE;
          waits       = 0;
          error_first = 0;
        end
      end

      if (phase == PHASE_NONE && hready === 1'b1 && hsel === 1'b1) begin
        phase = htrans[1] ? (hwrite ? PHASE_WRITE : PHASE_READ) : PHASE_IDLE;
        tones_write = (phase == PHASE_WRITE) && (haddr == REG_TONES);
      end
    end
  end

endmodule
