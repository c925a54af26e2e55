// AHB-Lite master tasks and checks, included in the body of a bus testbench

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: %08h, expected %08h", what, seen, wanted));
    end
  endtask

  // The response of one transfer
  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          bad_error_shape;
  } response_t;

  // Drive after an hclk edge, sample at the edge
  task automatic after_edge();
    @(posedge hclk);
    #(100);
  endtask

  // Address phase in the current cycle, then the data phase to its end
  task automatic transfer(input logic [15:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] data, output response_t response);
    bit error_first;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    while (!hreadyout) begin
      @(posedge hclk);
    end
    #(100);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    response.waits = 0;
    response.bad_error_shape = 1'b0;
    error_first = 1'b0;
    @(posedge hclk);
    while (!hreadyout) begin
      if (hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        response.bad_error_shape = 1'b1;
      end
      response.waits++;
      if (response.waits > 200) begin
        fail($sformatf("transfer to %04h never ends", address));
        break;
      end
      @(posedge hclk);
    end
    response.error = hresp;
    response.data = hrdata;
    if (response.error && !error_first) begin
      response.bad_error_shape = 1'b1;
    end
    if (!response.error && error_first) begin
      response.bad_error_shape = 1'b1;
    end
    #(100);
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    response_t response;
    transfer(address, 1'b0, 3'd2, 32'h0, response);
    checks++;
    if (response.error) begin
      fail($sformatf("read of %04h ended with ERROR", address));
    end
    data = response.data;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    response_t response;
    transfer(address, 1'b1, 3'd2, data, response);
    checks++;
    if (response.error) begin
      fail($sformatf("write of %04h ended with ERROR", address));
    end
  endtask

  task automatic expect_error(input string what, input logic [15:0] address, input bit write,
                              input logic [2:0] size, input logic [31:0] data, input int max_waits);
    response_t response;
    transfer(address, write, size, data, response);
    checks++;
    if (!response.error) begin
      fail($sformatf("%s: OKAY, expected ERROR", what));
    end else if (response.bad_error_shape) begin
      fail($sformatf("%s: ERROR without the two-cycle shape", what));
    end else if (response.waits > max_waits) begin
      fail($sformatf("%s: ERROR after %0d wait cycles, expected at most %0d", what, response.waits, max_waits));
    end
  endtask

  function automatic logic [15:0] table_word_address(input int row, input int word);
    return 16'h1000 + 16'(16 * row + 4 * word);
  endfunction
