// AHB-Lite master

module smb_tb_ahb_master (
  input  logic             hclk,
  output logic             hresetn,
  output logic             hsel,
  output logic [11:0]      haddr,
  output logic [1:0]       htrans,
  output logic             hwrite,
  output logic [2:0]       hsize,
  output logic [31:0]      hwdata,
  input  logic [31:0]      hrdata,
  input  logic             hreadyout,
  input  logic             hresp,
  input  int               request_number,
  input  int               request_count,
  input  logic             request_cancel,
  input  int               request_reset_edges,
  input  logic             request_write_in_reset,
  input  logic [3:0]       request_select,
  input  logic [3:0]       request_write,
  input  logic [3:0][11:0] request_address,
  input  logic [3:0][31:0] request_data,
  input  logic [3:0][2:0]  request_size,
  input  logic [3:0][1:0]  request_trans,
  input  logic             poll_enable,
  output int               served,
  output logic [3:0]       result_done,
  output logic [3:0]       result_error,
  output logic [3:0][31:0] result_data,
  output logic             done_valid,
  output logic             done_write,
  output logic [11:0]      done_address,
  output logic [31:0]      done_data,
  output logic             done_error,
  output longint           done_start_ps,
  output int               errors
);

  localparam logic [2:0] WORD = 3'b010;

  // Bus values chosen at a rising edge, driven at the next falling edge
  logic        hresetn_next;
  logic        hsel_next;
  logic [11:0] haddr_next;
  logic [1:0]  htrans_next;
  logic        hwrite_next;
  logic [2:0]  hsize_next;
  logic [31:0] hwdata_next;

  int     error_count;
  longint start_ps [0:3];

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = 32'h0;
    hresetn_next <= 1'b0;
    hsel_next <= 1'b0;
    haddr_next <= 12'h0;
    htrans_next <= 2'b00;
    hwrite_next <= 1'b0;
    hsize_next <= WORD;
    hwdata_next <= 32'h0;
    served = 0;
    result_done = 4'h0;
    result_error = 4'h0;
    result_data = '0;
    done_valid <= 1'b0;
    done_write <= 1'b0;
    done_address <= 12'h0;
    done_data <= 32'h0;
    done_error <= 1'b0;
    done_start_ps <= 0;
    error_count = 0;
    errors <= 0;
  end

  // Drive the bus away from the rising edge, so that no simulator can show a new value to the
  // slave at the edge where it was chosen
  always @(negedge hclk) begin
    hresetn <= hresetn_next;
    hsel <= hsel_next;
    haddr <= haddr_next;
    htrans <= htrans_next;
    hwrite <= hwrite_next;
    hsize <= hsize_next;
    hwdata <= hwdata_next;
  end

  task automatic fail(input string message);
    error_count++;
    errors <= error_count;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endtask

  task automatic drive_address(input int index, input int count, input logic [11:0] poll_address);
    if (index < count) begin
      hsel_next <= request_select[index];
      htrans_next <= request_trans[index];
      haddr_next <= request_address[index];
      hwrite_next <= request_write[index];
      hsize_next <= request_size[index];
    end else if (count == 0 && index == 0) begin
      hsel_next <= 1'b1;
      htrans_next <= 2'b10;
      haddr_next <= poll_address;
      hwrite_next <= 1'b0;
      hsize_next <= WORD;
    end else begin
      hsel_next <= 1'b0;
      htrans_next <= 2'b00;
      haddr_next <= 12'h0;
      hwrite_next <= 1'b0;
      hsize_next <= WORD;
    end
  endtask

  // Run the transfers back to back, or one read of poll_address when count is 0. A transfer that is not
  // selected, or not NONSEQ or SEQ, gets no data phase. With cancel_after_error the transfer behind an
  // ERROR is dropped, and the bus is IDLE in the second cycle of the response.
  task automatic run_transfers(input int count, input logic cancel_after_error, input logic [11:0] poll_address);
    int   total;
    int   address_index;
    int   data_index;
    int   wait_cycles;
    logic error_started;
    logic idle_inserted;
    logic [1:0] trans;
    total = (count == 0) ? 1 : count;
    address_index = 0;
    data_index = -1;
    wait_cycles = 0;
    error_started = 1'b0;
    idle_inserted = 1'b0;
    result_done = 4'h0;
    result_error = 4'h0;
    drive_address(0, count, poll_address);
    while (address_index < total || data_index >= 0 || idle_inserted) begin
      @(posedge hclk);
      done_valid <= 1'b0;

      // Wait states are only the first cycle of an ERROR response
      if (!hreadyout) begin
        wait_cycles++;
        if (data_index < 0) begin
          fail("hreadyout low with no transfer in its data phase");
        end else if (!hresp || wait_cycles > 1) begin
          fail($sformatf("wait state on %03x (hresp %b)",
                         (count == 0) ? poll_address : request_address[data_index], hresp));
        end else begin
          error_started = 1'b1;
          if (cancel_after_error && address_index < count) begin
            address_index++;
            idle_inserted = 1'b1;
            hsel_next <= 1'b0;
            htrans_next <= 2'b00;
          end
        end
        if (wait_cycles > 4) begin
          return;
        end
        continue;
      end

      // Finish the data phase
      if (data_index >= 0) begin
        if (hresp && !error_started) begin
          fail("ERROR response without its first cycle");
        end
        if (count > 0) begin
          result_done[data_index] = 1'b1;
          result_error[data_index] = hresp;
          result_data[data_index] = request_write[data_index] ? request_data[data_index] : hrdata;
        end
        done_valid <= 1'b1;
        done_write <= (count > 0) && request_write[data_index];
        done_address <= (count > 0) ? request_address[data_index] : poll_address;
        done_data <= ((count > 0) && request_write[data_index]) ? request_data[data_index] : hrdata;
        done_error <= hresp;
        done_start_ps <= start_ps[data_index];
        data_index = -1;
      end

      // Move the address phase on
      if (idle_inserted) begin
        idle_inserted = 1'b0;
        drive_address(address_index, count, poll_address);
      end else if (address_index < total) begin
        start_ps[address_index] = longint'($realtime * 1000.0);
        hwdata_next <= (count > 0) ? request_data[address_index] : 32'h0;
        trans = (count > 0) ? request_trans[address_index] : 2'b10;
        if (count == 0 || (request_select[address_index] && trans[1])) begin
          data_index = address_index;
          wait_cycles = 0;
          error_started = 1'b0;
        end
        address_index++;
        drive_address(address_index, count, poll_address);
      end
    end
  endtask

  // Reset the fabric, offering a write of CTRL = 0 during the reset when asked
  task automatic fabric_reset(input int edges, input logic write_in_reset);
    int first;

    // Count this edge when hresetn is already low, as it is from power-up
    first = hresetn_next ? 1 : 2;
    hresetn_next <= 1'b0;
    for (int edge_count = first; edge_count < edges; edge_count++) begin
      @(posedge hclk);
      done_valid <= 1'b0;
      if (write_in_reset && edge_count == first) begin
        hsel_next <= 1'b1;
        htrans_next <= 2'b10;
        haddr_next <= 12'h004;
        hwrite_next <= 1'b1;
        hsize_next <= WORD;
      end else if (write_in_reset && edge_count == first + 1) begin
        hsel_next <= 1'b0;
        htrans_next <= 2'b00;
        hwdata_next <= 32'h0;
      end
    end
    @(posedge hclk);
    done_valid <= 1'b0;
    hresetn_next <= 1'b1;
  endtask

  // Serve requests in order
  logic [11:0] poll_addresses [0:4];

  initial begin
    poll_addresses[0] = 12'h008;
    poll_addresses[1] = 12'h010;
    poll_addresses[2] = 12'h00c;
    poll_addresses[3] = 12'h004;
    poll_addresses[4] = 12'h010;
  end

  always @(posedge hclk) begin
    done_valid <= 1'b0;
    if (served < request_number) begin
      if (request_reset_edges > 0) begin
        fabric_reset(request_reset_edges, request_write_in_reset);
      end
      if (request_count > 0) begin
        run_transfers(request_count, request_cancel, 12'h0);
      end else begin
        drive_address(1, 0, 12'h0);
      end
      served = served + 1;
    end else if (poll_enable && hresetn) begin
      run_transfers(0, 1'b0, poll_addresses[$urandom % 5]);
    end
  end

endmodule
