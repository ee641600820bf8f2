// ============================================================================
// liard_csm_tb_apb.svh
// APB4 master, register access helpers
// ============================================================================

  // --------------------------------------------------------------------------
  // One transfer from the current pclk edge
  // --------------------------------------------------------------------------

  typedef enum int {
    APB_DONE    = 0,
    APB_TIMEOUT_ = 1,
    APB_CUT     = 2
  } apb_status_t;

  bit      apb_lock = 1'b0;
  realtime apb_last_setup_time = 0;
  realtime apb_last_done_time = 0;
  int      apb_last_waits = 0;

  // The caller is at a pclk rising edge; the setup phase starts there. Inputs
  // change 1 ns after the edge and outputs are sampled at the falling edge,
  // so that no value moves at the edge that samples it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error, output apb_status_t status);
    int waits;
    read_data = '0;
    error = 1'b0;
    status = APB_DONE;
    waits = 0;
    apb_last_setup_time = $realtime;

    #(1ns);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom);

    @(posedge pclk or negedge presetn);
    if (presetn)
      #(1ns);
    if (!presetn) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      status = APB_CUT;
      return;
    end
    apb_penable = 1'b1;

    // PREADY, PRDATA and PSLVERR are sampled half a period before the edge
    // that completes the transfer, away from the edge that updates them.
    forever begin
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        status = APB_CUT;
        return;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_last_done_time = $realtime;
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          status = APB_CUT;
          return;
        end
        #(1ns);
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        @(posedge pclk);
        #(1ns);
        status = APB_TIMEOUT_;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        status = APB_CUT;
        return;
      end
    end

    apb_last_waits = waits;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // taken as the holder lets go, with no resumption per pclk edge
  task automatic apb_acquire();
    while (apb_lock)
      wait (!apb_lock);
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Locked accesses with their own checks
  // --------------------------------------------------------------------------

  // Every locked access goes through one server process, so that the
  // transfer code is built once rather than at each call.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  bit          request_expect_error;
  logic [31:0] request_read_data;
  int          requests_issued = 0;
  int          requests_done = 0;

  initial begin
    bit          error;
    apb_status_t status;
    forever begin
      wait (requests_issued != requests_done);
      @(posedge pclk);
      apb_transfer(request_write, request_address, request_data, request_strobe, request_read_data, error,
                   status);
      if (status == APB_TIMEOUT_)
        fail($sformatf("APB %s 0x%03h: no PREADY within %0d wait states", request_write ? "write" : "read",
                       request_address, APB_TIMEOUT));
      else if (status == APB_CUT)
        fail($sformatf("APB %s 0x%03h cut by an unplanned presetn", request_write ? "write" : "read",
                       request_address));
      else if (error != request_expect_error)
        fail($sformatf("APB %s 0x%03h: PSLVERR expected %0d, seen %0d", request_write ? "write" : "read",
                       request_address, request_expect_error, error));
      requests_done++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit expect_error,
                            output logic [31:0] read_data);
    apb_acquire();
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_expect_error = expect_error;
    requests_issued++;
    wait (requests_done == requests_issued);
    read_data = request_read_data;
    apb_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, 4'hF, 1'b0, unused);
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe);
    logic [31:0] unused;
    apb_access(1'b1, address, data, strobe, 1'b0, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h): expected 0x%08h under mask 0x%08h, seen 0x%08h", what, address,
                     expected, mask, data));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    int          earlier;
    earlier = errors;
    apb_access(write, address, 32'hFFFF_FFFF, 4'hF, 1'b1, data);
    if (errors != earlier)
      $display("       (%s)", what);
  endtask
