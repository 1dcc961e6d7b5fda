`timescale 1ns/1ps

module vault_switch_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_flit,
  output logic         unlock_valid,
  input  logic         unlock_ready,
  output logic [127:0] unlock_flit,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_flit,
  output logic         rsp_credit
);

  import vault_tb_pkg::*;

  int gap_percent = 10;
  int drain_percent = 70;
  int buffer_size = 16;
  bit hold_drain = 0;
  vault_random random = new(1);

  // channel 0 ordinary, channel 1 unlock
  vault_request queue_ordinary[$];
  vault_request queue_unlock[$];
  vault_request current[2];
  int           next_flit[2];
  logic         valid[2];
  logic [127:0] flit[2];

  vault_request  accepted[$];
  vault_request  dropped[$];
  vault_response responses[$];
  vault_response assembling;
  int            flits_to_come = 0;

  int buffer_count = 0;
  int buffer_peak = 0;
  int credits_returned = 0;

  // credits that the vault holds, counted from the CREDIT write until a core reset
  bit credits_known = 0;
  int vault_credits = 0;

  assign req_valid    = valid[0];
  assign req_flit     = flit[0];
  assign unlock_valid = valid[1];
  assign unlock_flit  = flit[1];

  initial begin
    valid[0] = 1'b0;
    valid[1] = 1'b0;
    next_flit[0] = 0;
    next_flit[1] = 0;
    flit[0] = '0;
    flit[1] = '0;
    rsp_credit = 1'b0;
  end

  function automatic void push(vault_request request);
    if (request.unlock_channel) queue_unlock.push_back(request);
    else queue_ordinary.push_back(request);
  endfunction

  function automatic int queued();
    return queue_ordinary.size() + queue_unlock.size() + (current[0] != null) + (current[1] != null);
  endfunction

  function automatic logic [127:0] flit_of(vault_request request, int index);
    return index == 0 ? request.header() : request.data[index - 1];
  endfunction

  // A presented flit stays until it moves. Only a request cut by a core reset is abandoned.
  function automatic void channel(int index, logic ready);
    vault_request request;
    if (valid[index] && ready) begin
      next_flit[index]++;
      if (next_flit[index] == current[index].data.size() + 1) begin
        current[index].accepted = 1'b1;
        current[index].accept_cycle = cycle;
        accepted.push_back(current[index]);
        current[index] = null;
      end
    end else if (valid[index] && (core_rst_n || next_flit[index] == 0)) return;
    if (!core_rst_n && current[index] != null && next_flit[index] > 0) begin
      current[index].dropped = 1'b1;
      dropped.push_back(current[index]);
      current[index] = null;
    end
    if (current[index] == null) begin
      if (index == 0 && queue_ordinary.size() > 0) request = queue_ordinary.pop_front();
      else if (index == 1 && queue_unlock.size() > 0) request = queue_unlock.pop_front();
      current[index] = request;
      next_flit[index] = 0;
    end
    if (current[index] == null || random.percent(gap_percent)) valid[index] <= 1'b0;
    else begin
      valid[index] <= 1'b1;
      flit[index] <= flit_of(current[index], next_flit[index]);
    end
  endfunction

  function automatic void credits_loaded(int credits);
    credits_known = 1'b1;
    vault_credits = credits;
  endfunction

  // response buffer of the switch port, one credit back for each flit drained
  function automatic void response_side();
    if (!core_rst_n) credits_known = 1'b0;
    if (rsp_valid && outputs_settled) begin
      if (buffer_count >= buffer_size)
        bench_fail($sformatf("switch response buffer overflow: flit 0x%h arrived with all %0d places full",
                             rsp_flit, buffer_size));
      if (credits_known && vault_credits == 0)
        bench_fail($sformatf("response flit 0x%h sent without a credit", rsp_flit));
      else if (credits_known) vault_credits--;
      buffer_count++;
      if (buffer_count > buffer_peak) buffer_peak = buffer_count;
      if (assembling == null) begin
        assembling = new;
        assembling.header = rsp_flit;
        assembling.cycle = cycle;
        flits_to_come = int'(rsp_flit[7:4]);
      end else begin
        assembling.data.push_back(rsp_flit);
        flits_to_come--;
      end
      if (flits_to_come == 0) begin
        responses.push_back(assembling);
        assembling = null;
      end
    end
    if (buffer_count > 0 && !hold_drain && random.percent(drain_percent)) begin
      buffer_count--;
      credits_returned++;
      if (credits_known) vault_credits++;
      rsp_credit <= 1'b1;
    end else rsp_credit <= 1'b0;
  endfunction

  // a response cut by a core reset is never completed
  function automatic void discard_partial_response();
    assembling = null;
  endfunction

  always @(posedge core_clk) begin
    channel(0, req_ready);
    channel(1, unlock_ready);
    response_side();
  end

endmodule
