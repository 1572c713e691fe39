// release 1.2's column memory, cut at its pins: fcib_staging_cut reads the
// inputs and drives rd_out
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fcib_staging_cut (
  input  logic                  clk_f,
  input  logic                  scan_en,
  input  logic                  rst_f,
  input  logic                  h_phase,
  input  logic [1:0]            q_phase,

  input  logic                  ing_valid,
  input  logic [511:0]          ing_data,
  input  logic                  ing_sof,
  input  logic                  ing_eof,
  input  logic [6:0]            ing_bytes,
  input  logic [7:0]            ing_strip,
  input  logic                  ing_abort,
  output logic                  stg_room,

  output logic                  frec_valid,
  input  logic                  frec_ready,
  output logic [6:0]            frec_page,
  output logic [11:0]           frec_bytes,

  input  logic                  swr_valid,
  output logic                  swr_ready,
  input  logic [6:0]            swr_page,
  input  logic [2:0]            swr_beat,
  input  logic [255:0]          swr_data,

  input  logic                  rq_valid,
  output logic                  rq_ready,
  input  logic [6:0]            rq_page,
  input  logic [11:0]           rq_bytes,
  input  logic                  rq_drop,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [255:0]          rd_data,
  output logic                  rd_last,

  output logic [3:0][3:0]       ram_clk,
  output logic [3:0][3:0]       ram_ce,
  output logic [3:0][3:0]       ram_we,
  output logic [3:0][3:0][7:0]  ram_addr,
  output logic [3:0][3:0][63:0] ram_wd,
  input  logic [3:0][3:0][63:0] ram_rd
);

  fcib_staging u_stg (.*);

  // bank b, column c
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar c = 0; c < 4; c++) begin : g_col
      assign ram_clk[b][c] = u_stg.g_bank[b].g_col[c].u_ram.u_macro.clk;
      assign ram_ce[b][c] = u_stg.g_bank[b].g_col[c].u_ram.u_macro.ce_in;
      assign ram_we[b][c] = u_stg.g_bank[b].g_col[c].u_ram.u_macro.we_in;
      assign ram_addr[b][c] = u_stg.g_bank[b].g_col[c].u_ram.u_macro.addr_in;
      assign ram_wd[b][c] = u_stg.g_bank[b].g_col[c].u_ram.u_macro.wd_in;
      assign u_stg.g_bank[b].g_col[c].u_ram.u_macro.rd_out = ram_rd[b][c];
    end
  end

endmodule
