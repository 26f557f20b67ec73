// Mesh stop: credited request driver, response sink and acknowledge monitor
`timescale 1ns/1ps
module mha_mesh_stop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  output logic         mesh_req_valid,
  input  logic         mesh_req_ready,
  output logic [127:0] mesh_req_hdr,
  output logic [255:0] mesh_req_data,
  output logic [31:0]  mesh_req_be,
  output logic         mesh_req_last,
  input  logic         mesh_req_credit,

  input  logic         mesh_rsp_valid,
  output logic         mesh_rsp_ready,
  input  logic [63:0]  mesh_rsp_hdr,
  input  logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_last,

  input  logic         mesh_ack_valid,
  input  logic [18:0]  mesh_ack_tag
);
  import mha_tb_pkg::*;
  import mha_ref_pkg::*;

  localparam int QUEUE_CREDITS = 8;

  // settings
  int         gap_percent = 0;
  int         stall_percent = 0;
  bit         block_responses = 0;
  mha_random  rng = new(64'h3e5d);

  // request side
  mha_request pending[$];
  mha_request sending = null;
  int         beat_index = 0;
  int         credits = 0;
  int         reset_age = 0;
  longint     last_beat_cycle = -100;
  int         accepted_requests = 0;
  int         accepted_beats = 0;
  int         credit_waits = 0;
  int         max_credits = 0;
  bit         queue_empty_at_send = 0;

  // Credits come back in the order in which beats leave the check stage, so beat n's
  // credit is the one that brings the count since reset to eight plus n.
  longint     beats_since_reset = 0;
  longint     credits_since_reset = 0;
  mha_request deciding[$];

  // response side
  bit [63:0]  response_header = '0;
  bit [255:0] response_beats[$];
  // four-state copies, so that undefined bytes must hold too
  bit           held = 0;
  logic [63:0]  held_header = '0;
  logic [255:0] held_data = '0;
  logic         held_last = 0;
  int         response_beats_taken = 0;
  int         stalled_cycles = 0;
  int         response_reset_age = 0;
  int         awake_cycles = 0;

  initial begin
    mesh_req_valid = 0;
    mesh_req_hdr = '0;
    mesh_req_data = '0;
    mesh_req_be = '0;
    mesh_req_last = 0;
    mesh_rsp_ready = 0;
  end

  function automatic void push(mha_request r);
    pending.push_back(r);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && sending == null && !mesh_req_valid && response_beats.size() == 0;
  endfunction

  function automatic void seed(int value);
    rng = new(64'(value) * 64'h9e3 + 64'h3e5d);
  endfunction

  // Both sides draw from one generator, so they run in one process to keep the order
  // of the draws, and with it every seeded run, fixed.
  always @(posedge clk) begin
    // responses and acknowledges
    if (!rst_n) begin
      response_beats.delete();
      held = 0;
      awake_cycles = 0;
      response_reset_age++;
      mesh_rsp_ready <= 0;
      if (!core_rst_n && response_reset_age >= 4 && !pass(!mesh_rsp_valid && !mesh_ack_valid))
        fail($sformatf("mesh_rsp_valid %0d mesh_ack_valid %0d during core reset",
                       mesh_rsp_valid, mesh_ack_valid));
    end else begin
      response_reset_age = 0;
      awake_cycles++;
      if (awake_cycles > 8 && !pass(!$isunknown({mesh_req_ready, mesh_req_credit, mesh_rsp_valid,
                                                  mesh_ack_valid})))
        fail("mesh control output unknown after reset");
      if (held) begin
        if (!pass(mesh_rsp_valid === 1'b1 && mesh_rsp_hdr === held_header &&
                  mesh_rsp_data === held_data && mesh_rsp_last === held_last))
          fail("response beat changed while mesh_rsp_ready was low");
      end

      if (mesh_rsp_valid && mesh_rsp_ready) begin
        response_beats_taken++;
        if (response_beats.size() == 0)
          response_header = mesh_rsp_hdr;
        else if (!pass(mesh_rsp_hdr == response_header))
          fail("response header differs between beats");
        response_beats.push_back(mesh_rsp_data);
        if (mesh_rsp_last) begin
          model.mesh_response(response_header, response_beats);
          response_beats.delete();
        end else if (response_beats.size() > 2) begin
          fail("response longer than two beats");
          response_beats.delete();
        end
      end
      if (mesh_rsp_valid && !mesh_rsp_ready)
        stalled_cycles++;
      held = mesh_rsp_valid && !mesh_rsp_ready;
      held_header = mesh_rsp_hdr;
      held_data = mesh_rsp_data;
      held_last = mesh_rsp_last;
      mesh_rsp_ready <= !block_responses && !rng.chance(stall_percent);

      if (mesh_ack_valid)
        model.mesh_ack(mesh_ack_tag);
    end

    // requests
    if (!rst_n) begin
      if (reset_age == 0)
        pending.delete();
      reset_age++;
      credits = 0;
      beats_since_reset = 0;
      credits_since_reset = 0;
      deciding.delete();
      sending = null;
      beat_index = 0;
      mesh_req_valid <= 0;
      if (!core_rst_n && reset_age >= 4 && !pass(!mesh_req_ready && !mesh_req_credit))
        fail($sformatf("mesh_req_ready %0d mesh_req_credit %0d during core reset",
                       mesh_req_ready, mesh_req_credit));
      // a credit handed out while the mesh stop is still in reset would be lost
      if (core_rst_n && !pass(!mesh_req_credit))
        fail("mesh_req_credit while the mesh stop is in reset");
    end else begin
      reset_age = 0;

      if (mesh_req_valid && mesh_req_ready) begin
        credits--;
        accepted_beats++;
        if (beat_index == 0) begin
          sending.isolated = queue_empty_at_send && sending.beat_data.size() == 1;
          sending.beats_before = beats_since_reset;
          sending.queue_decided_cycle = cycle + 2;
          deciding.push_back(sending);
        end
        beats_since_reset++;
        last_beat_cycle = cycle;
        if (mesh_req_last) begin
          accepted_requests++;
          model.accept(sending);
          sending = null;
          beat_index = 0;
        end else
          beat_index++;
      end

      if (mesh_req_credit) begin
        credits++;
        credits_since_reset++;
      end

      // A request met an empty ingress queue when the last beat of the requests before it
      // had left the check stage by the edge that took its first beat, and so had its
      // credit back two cycles later. A credit that was late behind others counts as busy.
      while (deciding.size() != 0 && deciding[0].queue_decided_cycle <= cycle) begin
        deciding[0].ingress_empty = credits_since_reset >= QUEUE_CREDITS + deciding[0].beats_before;
        deciding[0].queue_decided = 1;
        void'(deciding.pop_front());
      end
      if (credits > max_credits)
        max_credits = credits;
      if (!pass(credits <= QUEUE_CREDITS))
        fail($sformatf("mesh stop holds %0d request credits, more than the ingress queue", credits));

      if (sending == null && pending.size() != 0 && !rng.chance(gap_percent))
        sending = pending.pop_front();
      if (sending != null && credits == 0)
        credit_waits++;
      if (sending != null && credits > 0 && (beat_index > 0 || !rng.chance(gap_percent))) begin
        // All eight credits at hand means the agent's ingress queue is empty
        if (beat_index == 0)
          queue_empty_at_send = credits == QUEUE_CREDITS;
        mesh_req_valid <= 1;
        mesh_req_hdr <= sending.header;
        mesh_req_data <= sending.beat_data[beat_index];
        mesh_req_be <= sending.beat_be[beat_index];
        mesh_req_last <= beat_index == sending.beat_data.size() - 1;
      end else begin
        mesh_req_valid <= 0;
        mesh_req_last <= 0;
      end
    end
  end

endmodule
