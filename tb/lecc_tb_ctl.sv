module lecc_tb_ctl
  import lecc_pkg::*;
  import lecc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic              clk_dfi,
  output logic              req_valid,
  input  logic              req_ready,
  output logic              req_write,
  output logic [ADDR_W-1:0] req_addr,
  output logic [255:0]      req_wdata,
  output logic [31:0]       req_wmask,
  input  logic              rd_grant,
  output logic              rpl_ready,
  input  logic              rpl_valid,
  input  logic [ADDR_W-1:0] rpl_addr
);

  logic ready_before;
  logic replay_before;
  logic [ADDR_W-1:0] replay_addr_before;
  logic [ADDR_W-1:0] ungranted [$];
  int gap;
  int wait_count;
  int wait_target;
  int written;
  bit flushed;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_wmask = '0;
    rpl_ready = 1'b0;
    gap = 0;
    wait_count = 0;
    wait_target = 0;
    written = 0;
  end

  function automatic bit read_pending(logic [ADDR_W-1:0] addr);
    foreach (ungranted[i])
      if (ungranted[i] == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  // random traffic: writes walk a region of their own, reads go to old writes or to
  // locations never written, so full-rate traffic is never held by the window
  function automatic request_t generate_request();
    request_t request;
    logic [ADDR_W-1:0] write_base = ADDR_W'({CHANNEL[3:0], 4'h1, 20'h0});
    logic [ADDR_W-1:0] read_base = ADDR_W'({CHANNEL[3:0], 4'h2, 20'h0});
    request.gap = 0;
    request.write = ($urandom_range(99) >= read_percent[CHANNEL]);
    request.data = random_data();
    request.mask = ($urandom_range(99) < mask_percent[CHANNEL]) ? $urandom : '1;
    if (request.write) begin
      request.addr = write_base + ADDR_W'(written % 4096);
      written++;
    end else if (workload[CHANNEL] == 2 && written > 0) begin
      request.addr = write_base + ADDR_W'((written - 1 - $urandom_range(2)) % 4096);
    end else if (written > 200 && $urandom_range(1)) begin
      request.addr = write_base + ADDR_W'((written - 160 - $urandom_range(39)) % 4096);
    end else begin
      request.addr = read_base + ADDR_W'($urandom_range(65535));
    end
    return request;
  endfunction

  function automatic void present(request_t request);
    req_valid <= 1'b1;
    req_write <= request.write;
    req_addr <= request.addr;
    req_wdata <= request.data;
    req_wmask <= request.mask;
  endfunction

  always @(negedge clk_dfi) begin
    if (channel_reset_pin && !flushed && cycle >= channel_reset_at + RESET_SETTLE) begin
      ungranted.delete();
      write_commands[CHANNEL].delete();
      read_commands[CHANNEL].delete();
      rpl_ready <= 1'b0;
      wait_count = 0;
      flushed = 1'b1;
    end
    if (!channel_reset_pin)
      flushed = 1'b0;

    if (ctl_edge && checks_on) begin
      // outcome of this clk_ctl edge
      if (req_valid && ready_before) begin
        accepted[CHANNEL]++;
        if (req_write) begin
          write_commands[CHANNEL].push_back('{addr: req_addr, replay: 1'b0});
        end else begin
          ungranted.push_back(req_addr);
        end
        req_valid <= 1'b0;
      end
      if (rd_grant && ungranted.size() > 0) begin
        read_commands[CHANNEL].push_back(ungranted.pop_front());
      end
      if (replay_before && rpl_ready) begin
        write_commands[CHANNEL].push_back('{addr: replay_addr_before, replay: 1'b1});
        rpl_ready <= 1'b0;
      end

      // replay request acceptance after the programmed delay
      if (rpl_valid) begin
        if (!replay_before || rpl_ready) begin
          wait_count = 0;
          wait_target = replay_delay[CHANNEL] + $urandom_range(replay_delay_spread[CHANNEL]);
        end else begin
          wait_count++;
        end
        if (wait_count >= wait_target)
          rpl_ready <= 1'b1;
      end

      // next request
      if (!(req_valid && !ready_before)) begin
        if (gap > 0) begin
          gap--;
          req_valid <= 1'b0;
        end else if (requests[CHANNEL].size() > 0) begin
          if (requests[CHANNEL][0].gap > 0) begin
            gap = requests[CHANNEL][0].gap - 1;
            requests[CHANNEL][0].gap = 0;
            req_valid <= 1'b0;
          end else if (requests[CHANNEL][0].write && read_pending(requests[CHANNEL][0].addr)) begin
            req_valid <= 1'b0;
          end else begin
            present(requests[CHANNEL].pop_front());
          end
        end else if (workload[CHANNEL] != 0) begin
          request_t request;
          request = generate_request();
          if (request.write && read_pending(request.addr)) begin
            requests[CHANNEL].push_back(request);
            req_valid <= 1'b0;
          end else begin
            present(request);
          end
        end else begin
          req_valid <= 1'b0;
        end
      end
    end
    ready_before = req_ready;
    replay_before = rpl_valid;
    replay_addr_before = rpl_addr;
  end

endmodule
