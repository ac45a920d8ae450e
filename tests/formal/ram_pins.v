// Memory pin contracts

// A memory that is cut out of a proof shows only the pins that its model reads:
// the address while enabled, and the written data under its mask while writing.
// Its read data becomes an input shared by both copies.

(* blackbox *)
module proof_regfile_pins (
  input  wire        ren,
  input  wire [6:0]  raddr,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output wire [63:0] rdata
);
endmodule

(* blackbox *)
module proof_ram64_pins (
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wd,
  output wire [63:0] rd
);
endmodule

(* blackbox *)
module proof_ram32_pins (
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wd,
  output wire [31:0] rd
);
endmodule

module fakeregfile_128x64_cut (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  proof_regfile_pins u_pins (
    .ren   (ren_in),
    .raddr (ren_in ? raddr_in : 7'd0),
    .wen   (wen_in),
    .waddr (wen_in ? waddr_in : 7'd0),
    .wdata (wen_in ? wdata_in & wmask_in : 64'd0),
    .wmask (wen_in ? wmask_in : 64'd0),
    .rdata (rdata_out)
  );

endmodule

module fakeram_256x64_cut (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  proof_ram64_pins u_pins (
    .ce   (ce_in),
    .we   (ce_in & we_in),
    .addr (ce_in ? addr_in : 8'd0),
    .wd   (ce_in & we_in ? wd_in : 64'd0),
    .rd   (rd_out)
  );

endmodule

module fakeram7_256x32_cut (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output wire [31:0] rd_out
);

  proof_ram32_pins u_pins (
    .ce   (ce_in),
    .we   (ce_in & we_in),
    .addr (ce_in ? addr_in : 8'd0),
    .wd   (ce_in & we_in ? wd_in : 32'd0),
    .rd   (rd_out)
  );

endmodule
