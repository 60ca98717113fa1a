// DIGNE-ORR ranging receiver
module digne_orr #(
  parameter int ACQ_CORRELATORS = 24
) (
  // clocks and resets
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic        clk_pay,
  input  logic        rst_pay_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  // sample bus
  input  logic [15:0] smp_data,
  input  logic        smp_valid,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // record link
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
