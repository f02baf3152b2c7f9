module mxu_host_ahb
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_rst_n,

  input  logic                      ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0] ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  input  logic [31:0]               status_word,
  input  logic [31:0]               fault_count_word,
  input  logic [31:0]               fault_group_word,
  input  logic [31:0]               window_word,
  input  logic [31:0]               words_word,
  input  logic [31:0]               width_word,
  input  logic [31:0]               height_word,
  input  logic [31:0]               shift_word,
  input  logic                      start_refused,

  output logic                      write_ctrl,
  output logic                      write_window,
  output logic                      write_words,
  output logic                      write_width,
  output logic                      write_height,
  output logic                      write_shift
);

  localparam logic [31:0] ID_VALUE = 32'h484D_5855;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0103;

  // register index, address bits 5:2
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_FAULT_COUNT = 4'd3;
  localparam logic [3:0] INDEX_FAULT_GROUP = 4'd4;
  localparam logic [3:0] INDEX_VERSION = 4'd5;
  localparam logic [3:0] INDEX_WINDOW = 4'd8;
  localparam logic [3:0] INDEX_WORDS = 4'd9;
  localparam logic [3:0] INDEX_WIDTH = 4'd10;
  localparam logic [3:0] INDEX_HEIGHT = 4'd11;
  localparam logic [3:0] INDEX_SHIFT = 4'd12;

  logic [3:0]  index;
  logic        core_side;
  logic        fabric_side;
  logic        read_only;
  logic        mapped;
  logic        transfer;
  logic        error;
  logic        accepted;
  logic        accepted_write;
  logic        accepted_read;
  logic [31:0] read_word;

  // address decode
  assign index = ahb_haddr[5:2];
  assign core_side = (index >= INDEX_CTRL) & (index <= INDEX_FAULT_GROUP);
  assign fabric_side = (index == INDEX_ID) | (index == INDEX_VERSION) | ((index >= INDEX_WINDOW) & (index <= INDEX_SHIFT));
  assign read_only = (index == INDEX_ID) | (index == INDEX_VERSION) | ((index >= INDEX_STATUS) & (index <= INDEX_FAULT_GROUP));
  assign mapped = (ahb_haddr[AHB_ADDR_WIDTH-1:6] == '0) & (ahb_haddr[1:0] == 2'b00) & (core_side | fabric_side);

  // a new transfer is taken only at the end of a data phase of this slave
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;

  // error cases
  assign error = ~rst_n
               | (ahb_hsize != 3'b010)
               | ~mapped
               | (ahb_hwrite & read_only)
               | (core_side & ~core_rst_n)
               | (ahb_hwrite & (index == INDEX_CTRL) & start_refused);

  assign accepted = transfer & ~error;
  assign accepted_write = accepted & ahb_hwrite;
  assign accepted_read = accepted & ~ahb_hwrite;

  // read data
  always_comb begin
    case (index)
      INDEX_ID:          read_word = ID_VALUE;
      INDEX_STATUS:      read_word = status_word;
      INDEX_FAULT_COUNT: read_word = fault_count_word;
      INDEX_FAULT_GROUP: read_word = fault_group_word;
      INDEX_VERSION:     read_word = VERSION_VALUE;
      INDEX_WINDOW:      read_word = window_word;
      INDEX_WORDS:       read_word = words_word;
      INDEX_WIDTH:       read_word = width_word;
      INDEX_HEIGHT:      read_word = height_word;
      INDEX_SHIFT:       read_word = shift_word;
      default:           read_word = '0;
    endcase
  end

  // response, write strobes and read data
  // These flops have no reset, because the slave must answer ERROR while the fabric logic is in reset.
  // An idle bus clears them within two cycles, since their next state depends only on the bus and the response.
  always_ff @(posedge clk) begin
    ahb_hreadyout <= ~(transfer & error);
    ahb_hresp <= (transfer & error) | ~ahb_hreadyout;
    write_ctrl <= accepted_write & (index == INDEX_CTRL);
    write_window <= accepted_write & (index == INDEX_WINDOW);
    write_words <= accepted_write & (index == INDEX_WORDS);
    write_width <= accepted_write & (index == INDEX_WIDTH);
    write_height <= accepted_write & (index == INDEX_HEIGHT);
    write_shift <= accepted_write & (index == INDEX_SHIFT);
    ahb_hrdata <= accepted_read ? read_word : '0;
  end

endmodule
