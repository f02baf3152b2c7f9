module mxu_tb_link (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  int           mode,
  output logic         lnk_in_valid,
  output logic [287:0] lnk_in_data,
  input  logic         lnk_out_valid,
  input  logic [287:0] lnk_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 8;

  int errors = 0;
  int beats_in = 0;
  int beats_out = 0;
  int samples = 0;
  int segment = 0;
  int seed = 1;
  bit seeded = 0;
  bit segment_valid = 0;

  bit in_valid [HISTORY];
  bit [287:0] in_data [HISTORY];
  bit pin [HISTORY];
  logic [287:0] previous_out_data;

  initial begin
    lnk_in_valid = 0;
    lnk_in_data = '0;
    previous_out_data = 'x;
    void'($value$plusargs("seed=%d", seed));
    foreach (pin[i]) begin
      pin[i] = 0;
      in_valid[i] = 0;
      in_data[i] = '0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t link: %s", $realtime, message);
  endfunction

  function automatic bit [287:0] random_data();
    bit [287:0] data;
    for (int i = 0; i < 9; i++)
      data[32 * i +: 32] = $urandom();
    return data;
  endfunction

  function automatic bit clean(int span);
    if (samples < span)
      return 0;
    for (int i = 0; i < span; i++)
      if (!pin[i])
        return 0;
    return 1;
  endfunction

  always @(negedge fab_clk) begin
    bit next_valid;

    if (!seeded) begin
      void'($urandom(seed + 2));
      seeded = 1;
    end

    // history, index 0 is this cycle
    for (int i = HISTORY - 1; i > 0; i--) begin
      pin[i] = pin[i - 1];
      in_valid[i] = in_valid[i - 1];
      in_data[i] = in_data[i - 1];
    end
    pin[0] = fab_rst_n === 1'b1;
    samples++;

    // the output two cycles after the input
    if (samples > 4 && !pin[3] && !pin[4]) begin
      if (lnk_out_valid !== 1'b0)
        fail($sformatf("lnk_out_valid %b in fabric reset", lnk_out_valid));
    end else if (clean(HISTORY)) begin
      if (lnk_out_valid !== in_valid[2])
        fail($sformatf("lnk_out_valid %b, input two cycles earlier %b", lnk_out_valid, in_valid[2]));
      else if (in_valid[2] && lnk_out_data !== in_data[2])
        fail("lnk_out_data differs from the input two cycles earlier");
      else if (!in_valid[2] && lnk_out_data !== previous_out_data)
        fail("lnk_out_data changed while lnk_out_valid is low");
    end else if (samples > 4 && lnk_out_valid === 1'b1) begin
      if (!in_valid[2] || lnk_out_data !== in_data[2])
        fail("beat around a fabric reset that was not sent two cycles earlier");
    end else if (samples > 4 && lnk_out_valid !== 1'b0) begin
      fail($sformatf("lnk_out_valid %b around a fabric reset", lnk_out_valid));
    end
    if (lnk_out_valid === 1'b1)
      beats_out++;
    previous_out_data = lnk_out_data;

    // isolated beats, bursts and idle gaps
    next_valid = mode == 2;
    if (mode == 1) begin
      if (segment == 0) begin
        case ($urandom_range(2))
          0: begin
            segment = random_range(2, 5);
            segment_valid = 0;
            next_valid = 1;
          end
          1: begin
            segment = random_range(2, 16);
            segment_valid = 1;
          end
          default: begin
            segment = random_range(5, 30);
            segment_valid = 0;
          end
        endcase
      end
      if (segment > 0) begin
        segment--;
        next_valid = next_valid || segment_valid;
      end
    end
    in_valid[0] = next_valid;
    in_data[0] = random_data();
    lnk_in_valid <= next_valid;
    lnk_in_data <= in_data[0];
    if (next_valid)
      beats_in++;
  end

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

endmodule
