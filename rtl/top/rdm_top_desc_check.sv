// Descriptor check for the registers

module rdm_top_desc_check
  import rdm_pkg::*;
(
  input  logic                clk,
  input  logic                hold,

  // Accepted descriptor, as the port register hands it to the front
  input  logic                desc_valid,
  input  logic [E_W-1:0]      desc_e,
  input  logic [QM_W-1:0]     desc_qm,
  input  logic                desc_bg,
  input  logic [ZC_W-1:0]     desc_zc,
  input  logic [NCB_W-1:0]    desc_ncb,
  input  logic [FILLER_W-1:0] desc_filler,

  output logic                legal,
  output logic                illegal,
  output logic [3:0]          cause
);

  // Lifting sizes of TS 38.212 Table 5.3.2-1, as a mask over Zc
  function automatic logic [2**ZC_W-1:0] lifting_sizes();
    logic [2**ZC_W-1:0] mask;
    int                 base [8];
    mask = '0;
    base = '{2, 3, 5, 7, 9, 11, 13, 15};
    for (int a = 0; a < 8; a++) begin
      for (int j = 0; j < ZC_W; j++) begin
        if ((base[a] << j) <= 384)
          mask[base[a] << j] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [2**ZC_W-1:0] LIFTING = lifting_sizes();

  // Reduce E modulo 3 by summing its base-4 digits
  function automatic logic [1:0] mod3(input logic [E_W-1:0] value);
    logic [E_W:0] digits;
    logic [5:0]   sum;
    digits = {1'b0, value};
    sum    = '0;
    for (int i = 0; i < E_W; i += 2)
      sum = sum + 6'(digits[i +: 2]);
    return 2'(sum % 6'd3);
  endfunction

  // First stage: the rules on E, Qm and Zc, and the limits of Ncb
  logic                first_valid;
  logic                e_bad;
  logic                qm_bad;
  logic                e_qm_bad;
  logic                zc_bad;
  logic [NCB_W:0]      fill_end;
  logic [NCB_W+1:0]    n_len;
  logic [NCB_W-1:0]    ncb;
  logic [FILLER_W-1:0] filler;
  logic                qm_fits;

  always_comb begin
    case (desc_qm)
      4'd2:    qm_fits = !desc_e[0];
      4'd4:    qm_fits = desc_e[1:0] == 2'd0;
      4'd6:    qm_fits = !desc_e[0] && (mod3(desc_e) == 2'd0);
      4'd8:    qm_fits = desc_e[2:0] == 3'd0;
      default: qm_fits = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (hold)
      first_valid <= 1'b0;
    else
      first_valid <= desc_valid;
    e_bad    <= (desc_e == '0) || (desc_e > E_W'(E_MAX));
    qm_bad   <= !((desc_qm == 4'd2) || (desc_qm == 4'd4) || (desc_qm == 4'd6) || (desc_qm == 4'd8));
    e_qm_bad <= !qm_fits;
    zc_bad   <= !LIFTING[desc_zc];
    fill_end <= desc_bg ? (NCB_W+1)'(8 * desc_zc) : (NCB_W+1)'(20 * desc_zc);
    n_len    <= desc_bg ? (NCB_W+2)'(50 * desc_zc) : (NCB_W+2)'(66 * desc_zc);
    ncb      <= desc_ncb;
    filler   <= desc_filler;
  end

  // Second stage: the Ncb and filler rules, and the cause of the first rule that fails
  logic       ncb_bad;
  logic       filler_bad;
  logic [3:0] first_cause;

  assign ncb_bad    = ((NCB_W+1)'(ncb) < fill_end) || ((NCB_W+2)'(ncb) > n_len);
  assign filler_bad = (NCB_W+1)'(filler) > fill_end;

  always_comb begin
    if (e_bad)
      first_cause = ERR_E;
    else if (qm_bad)
      first_cause = ERR_QM;
    else if (e_qm_bad)
      first_cause = ERR_E_QM;
    else if (zc_bad)
      first_cause = ERR_ZC;
    else if (ncb_bad)
      first_cause = ERR_NCB;
    else if (filler_bad)
      first_cause = ERR_FILLER;
    else
      first_cause = ERR_NONE;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      legal   <= 1'b0;
      illegal <= 1'b0;
    end else begin
      legal   <= first_valid && (first_cause == ERR_NONE);
      illegal <= first_valid && (first_cause != ERR_NONE);
    end
    cause <= first_cause;
  end

endmodule
