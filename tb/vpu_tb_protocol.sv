// =============================================================================
// vpu_tb_protocol.sv        Stream and APB protocol assertions
// =============================================================================

module vpu_tb_protocol (
  input logic         clk,
  input logic         rst_n,
  input logic         core_checked,
  input logic         pclk,
  input logic         presetn,
  input logic         apb_checked,

  input logic [511:0] s_axis_tdata,
  input logic         s_axis_tlast,
  input logic [23:0]  s_axis_tuser,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,

  input logic [511:0] m_axis_tdata,
  input logic [63:0]  m_axis_tkeep,
  input logic         m_axis_tlast,
  input logic [23:0]  m_axis_tuser,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,

  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [15:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Ingress stream (the bench's own driver)
  // ---------------------------------------------------------------------------
  ingress_hold: assert property (@(posedge clk) disable iff (!rst_n)
      s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata) &&
                                          $stable(s_axis_tuser) && $stable(s_axis_tlast))
    else begin
      $display("BENCH FAIL ingress beat changed or withdrawn before tready");
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Egress stream
  // ---------------------------------------------------------------------------
  egress_hold: assert property (@(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid)
    else begin
      $display("BENCH FAIL m_axis_tvalid fell before m_axis_tready");
      $finish;
    end

  egress_stable: assert property (@(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=> $stable(m_axis_tdata) && $stable(m_axis_tuser) &&
                                          $stable(m_axis_tkeep) && $stable(m_axis_tlast))
    else begin
      $display("BENCH FAIL egress tdata, tkeep, tlast or tuser changed while stalled");
      $finish;
    end

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------
  apb_ready_phase: assert property (@(posedge pclk) disable iff (!presetn)
      apb_pready |-> apb_psel && apb_penable)
    else begin
      $display("BENCH FAIL apb_pready high outside the access phase");
      $finish;
    end

  apb_setup_then_access: assert property (@(posedge pclk) disable iff (!presetn)
      apb_psel && !apb_penable |=> apb_psel && apb_penable && $stable(apb_paddr) &&
                                   $stable(apb_pwrite) && $stable(apb_pwdata))
    else begin
      $display("BENCH FAIL APB setup phase not followed by its access phase");
      $finish;
    end

  apb_access_hold: assert property (@(posedge pclk) disable iff (!presetn)
      apb_psel && apb_penable && !apb_pready |=> apb_psel && apb_penable && $stable(apb_paddr) &&
                                                 $stable(apb_pwrite) && $stable(apb_pwdata))
    else begin
      $display("BENCH FAIL APB access withdrawn before apb_pready");
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Known control outputs after reset
  // ---------------------------------------------------------------------------
  core_known: assert property (@(posedge clk)
      core_checked |-> !$isunknown({s_axis_tready, m_axis_tvalid}))
    else begin
      $display("BENCH FAIL s_axis_tready or m_axis_tvalid unknown after reset");
      $finish;
    end

  egress_known: assert property (@(posedge clk)
      core_checked && m_axis_tvalid |-> !$isunknown({m_axis_tlast, m_axis_tkeep, m_axis_tuser}))
    else begin
      $display("BENCH FAIL egress tlast, tkeep or tuser unknown while m_axis_tvalid");
      $finish;
    end

  apb_known: assert property (@(posedge pclk)
      apb_checked |-> !$isunknown(apb_pready))
    else begin
      $display("BENCH FAIL apb_pready unknown after reset");
      $finish;
    end

  apb_response_known: assert property (@(posedge pclk)
      apb_checked && apb_psel && apb_penable && apb_pready |->
        !$isunknown(apb_pslverr) && (apb_pwrite || !$isunknown(apb_prdata)))
    else begin
      $display("BENCH FAIL apb_pslverr or apb_prdata unknown at the end of an access");
      $finish;
    end

endmodule
