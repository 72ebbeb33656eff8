`timescale 1ns/1ps

module clock_reset_tb;

  int errors = 0;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] scan_clk = '0;
  logic scan_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #3.571 core_clk = ~core_clk;
  always #3.906 adc_clk = ~adc_clk;
  always #20.0 ring_clk = ~ring_clk;

  // staggered test clocks, 2.5 ns apart
  initial begin
    #1.0;
    forever begin
      for (int g = 0; g < 8; g++) begin
        scan_clk[g % 4] <= g < 4;
        #2.5;
      end
    end
  end

  logic [3:0] group_clk;
  logic [3:0] group_rst_n;
  logic       clk_adc;
  logic       clk_ring;
  logic       rst_adc_n;
  logic       rst_ring_n;

  crx_clock_reset u_clock_reset (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .ring_clk   (ring_clk),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .adc_rst_n  (adc_rst_n),
    .ring_rst_n (ring_rst_n),
    .clk_g0     (group_clk[0]),
    .clk_g1     (group_clk[1]),
    .clk_g2     (group_clk[2]),
    .clk_g3     (group_clk[3]),
    .clk_adc    (clk_adc),
    .clk_ring   (clk_ring),
    .rst_g0_n   (group_rst_n[0]),
    .rst_g1_n   (group_rst_n[1]),
    .rst_g2_n   (group_rst_n[2]),
    .rst_g3_n   (group_rst_n[3]),
    .rst_adc_n  (rst_adc_n),
    .rst_ring_n (rst_ring_n)
  );

  // clock selection, compared just after every edge of the sources
  task automatic check_clocks(input bit shift);
    fork
      repeat (100) begin
        @(core_clk or adc_clk or ring_clk or scan_clk);
        #0.01;
        for (int g = 0; g < 4; g++)
          if (group_clk[g] !== (shift ? scan_clk[g] : core_clk)) begin
            $error("clk_g%0d does not follow its %s clock", g, shift ? "test" : "core");
            errors++;
          end
        if (clk_adc !== (shift ? scan_clk[0] : adc_clk) || clk_ring !== (shift ? scan_clk[3] : ring_clk)) begin
          $error("adc or ring clock does not follow its %s clock", shift ? "test" : "functional");
          errors++;
        end
      end
    join
  endtask

  // release two rising edges after the port, assertion at once
  typedef enum {DOMAIN_G0, DOMAIN_G3, DOMAIN_ADC, DOMAIN_RING} domain_t;

  task automatic set_port(input domain_t domain, input logic value);
    case (domain)
      DOMAIN_ADC: adc_rst_n = value;
      DOMAIN_RING: ring_rst_n = value;
      default: core_rst_n = value;
    endcase
  endtask

  task automatic wait_edge(input domain_t domain, input bit rising);
    case (domain)
      DOMAIN_ADC: if (rising) @(posedge adc_clk); else @(negedge adc_clk);
      DOMAIN_RING: if (rising) @(posedge ring_clk); else @(negedge ring_clk);
      default: if (rising) @(posedge core_clk); else @(negedge core_clk);
    endcase
  endtask

  function automatic logic synchronized(input domain_t domain);
    case (domain)
      DOMAIN_G0: synchronized = group_rst_n[0];
      DOMAIN_G3: synchronized = group_rst_n[3];
      DOMAIN_ADC: synchronized = rst_adc_n;
      default: synchronized = rst_ring_n;
    endcase
  endfunction

  task automatic check_release(input domain_t domain);
    wait_edge(domain, 1'b0);
    set_port(domain, 1'b1);
    wait_edge(domain, 1'b1);
    #0.1;
    if (synchronized(domain) !== 1'b0) begin
      $error("%s released after one edge", domain.name());
      errors++;
    end
    wait_edge(domain, 1'b1);
    #0.1;
    if (synchronized(domain) !== 1'b1) begin
      $error("%s not released after two edges", domain.name());
      errors++;
    end
    #0.3;
    set_port(domain, 1'b0);
    #0.01;
    if (synchronized(domain) !== 1'b0) begin
      $error("%s not asserted at once", domain.name());
      errors++;
    end
  endtask

  initial begin
    #50;
    check_clocks(1'b0);
    check_release(DOMAIN_G0);
    check_release(DOMAIN_G3);
    check_release(DOMAIN_ADC);
    check_release(DOMAIN_RING);

    // shift: test clocks, resets held inactive with every port reset low
    scan_mode = 1'b1;
    #0.01;
    if (group_rst_n !== 4'hF || rst_adc_n !== 1'b1 || rst_ring_n !== 1'b1) begin
      $error("resets not held inactive in shift");
      errors++;
    end
    check_clocks(1'b1);
    scan_mode = 1'b0;
    #0.01;
    if (group_rst_n !== 4'h0 || rst_adc_n !== 1'b0 || rst_ring_n !== 1'b0) begin
      $error("resets not active again after shift");
      errors++;
    end

    if (errors == 0)
      $display("clock_reset_tb PASS");
    else
      $fatal(1, "clock_reset_tb FAIL with %0d errors", errors);
    $finish;
  end

endmodule
