// ============================================================================
// dbu_revb_delta.sv : logic that the revision B ECO adds to the top
// ============================================================================

// Every port is an existing net of the routed top, as eco/revb/connect.tcl
// maps it. Ports ending in _qn carry a register's QN pin, so they read the
// complement. Ports ending in _d carry the net now on a register's D pin,
// and the matching _d_new port takes that pin over.
module dbu_revb_delta (
  input  logic        clk,
  input  logic        snap_clk,

  // core clock domain
  input  logic        core_rst_n_qn,
  input  logic [7:0]  ecc_single_qn,
  input  logic [63:0] ecc_set_qn,

  // fabric state
  input  logic [9:0]  addr_qn,
  input  logic        error_wait_qn,
  input  logic        read_wait_qn,
  input  logic        readyout_qn,
  input  logic        write_qn,
  input  logic        snap_busy_qn,
  input  logic        core_alive_sync_qn,
  input  logic        init_sync_qn,

  // top ports
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic        ahb_trans_seq,
  input  logic        ahb_ready,
  input  logic        ahb_write,
  input  logic [9:0]  ahb_word,

  // register inputs before and after the change
  input  logic [11:0] rdata_d,
  input  logic        error_wait_d,
  input  logic        readyout_d,
  input  logic        resp_d,
  input  logic        write_d,
  input  logic        read_wait_d,
  output logic [11:0] rdata_d_new,
  output logic        error_wait_d_new,
  output logic        readyout_d_new,
  output logic        resp_d_new,
  output logic        write_d_new,
  output logic        read_wait_d_new
);

  localparam int NBANK = 8;
  localparam int SET_W = 8;

  logic                        core_rst_n;
  logic [NBANK-1:0]            ecc_single;
  logic [NBANK-1:0][SET_W-1:0] ecc_set;
  logic [2:0]                  single_bank;

  logic                        corrected_valid_q;
  logic [2:0]                  corrected_bank_q;
  logic [SET_W-1:0]            corrected_set_q;
  logic                        snap_record_corrected_valid_q;
  logic [2:0]                  snap_record_corrected_bank_q;
  logic [SET_W-1:0]            snap_record_corrected_set_q;

  logic [9:0]                  addr;
  logic                        error_wait;
  logic                        read_wait;
  logic                        readyout;
  logic                        write;
  logic                        snap_busy;
  logic                        core_alive;
  logic                        core_ready;
  logic                        read_end;
  logic                        address_phase;
  logic                        corrected_word;
  logic                        force_error;
  logic                        wait_error;
  logic                        set_error;
  logic                        id_read;
  logic                        corrected_read;
  logic [11:0]                 corrected_value;

  assign core_rst_n = ~core_rst_n_qn;
  assign ecc_single = ~ecc_single_qn;
  assign ecc_set    = ~ecc_set_qn;
  assign addr       = ~addr_qn;
  assign error_wait = ~error_wait_qn;
  assign read_wait  = ~read_wait_qn;
  assign readyout   = ~readyout_qn;
  assign write      = ~write_qn;
  assign snap_busy  = ~snap_busy_qn;

  // ==========================================================================
  // Corrected-error record and its snapshot copy
  // ==========================================================================

  // lowest bank wins when several report in one cycle
  always_comb begin
    single_bank = '0;
    for (int g = NBANK - 1; g >= 0; g--) begin
      if (ecc_single[g]) begin
        single_bank = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_valid_q <= 1'b0;
      corrected_bank_q  <= '0;
      corrected_set_q   <= '0;
    end else if (|ecc_single) begin
      corrected_valid_q <= 1'b1;
      corrected_bank_q  <= single_bank;
      corrected_set_q   <= ecc_set[single_bank];
    end
  end

  always_ff @(posedge snap_clk) begin
    if (!core_rst_n) begin
      snap_record_corrected_valid_q <= 1'b0;
      snap_record_corrected_bank_q  <= '0;
      snap_record_corrected_set_q   <= '0;
    end else begin
      snap_record_corrected_valid_q <= corrected_valid_q;
      snap_record_corrected_bank_q  <= corrected_bank_q;
      snap_record_corrected_set_q   <= corrected_set_q;
    end
  end

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  assign core_alive = test_mode ? rst_n : ~core_alive_sync_qn;
  assign core_ready = core_alive & ~init_sync_qn;

  // branches of the slave's register block
  assign read_end      = hresetn & ~error_wait & read_wait;
  assign address_phase = hresetn & ~error_wait & ~read_wait;

  // 0x01C is a snapshot register in the address phase
  assign corrected_word = ahb_word == 10'h007;
  assign force_error    = address_phase & ahb_sel & ahb_trans_seq & ahb_ready & corrected_word
                        & (~core_ready | (~ahb_write & (snap_busy | (write & (addr == 10'h005)))));

  // a core-side read whose wait state sees the core reset
  assign wait_error = read_end & ~core_alive
                    & ((addr[9:3] == 7'h01) | (addr[9:2] == 8'h01));
  assign set_error  = force_error | wait_error;

  assign error_wait_d_new = error_wait_d | set_error;
  assign resp_d_new       = resp_d | set_error;
  assign readyout_d_new   = force_error ? 1'b0 : (wait_error ? readyout : readyout_d);
  assign write_d_new      = write_d & ~force_error;
  assign read_wait_d_new  = read_wait_d & ~force_error;

  // read data: ID 0x4442_5502, and ECC_CORRECTED in bits 31 and 10:0
  assign id_read         = read_end & (addr == 10'h000);
  assign corrected_read  = read_end & (addr == 10'h007) & ~snap_busy;
  assign corrected_value = {snap_record_corrected_valid_q, snap_record_corrected_bank_q, snap_record_corrected_set_q};

  assign rdata_d_new[11:2] = rdata_d[11:2] | ({10{corrected_read}} & corrected_value[11:2]);
  assign rdata_d_new[1]    = rdata_d[1] | id_read | (corrected_read & corrected_value[1]);
  assign rdata_d_new[0]    = (rdata_d[0] & ~id_read) | (corrected_read & corrected_value[0]);

endmodule
