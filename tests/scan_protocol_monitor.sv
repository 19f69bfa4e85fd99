`timescale 1ns/1ps

package scan_protocol_pkg;

  // kinds of tester cycle
  localparam logic [1:0] CYCLE_NONE = 2'd0;
  localparam logic [1:0] CYCLE_DEAD = 2'd1;
  localparam logic [1:0] CYCLE_SHIFT = 2'd2;
  localparam logic [1:0] CYCLE_CAPTURE = 2'd3;

endpackage

module scan_protocol_monitor #(
  // clock pins that the level under test has (bit 0 clk, 1 ring_clk, 2 tck)
  parameter logic [2:0] LEVEL_PINS = 3'b111
) (
  input  logic       shift_clock,
  input  logic [2:0] clock_pins,
  input  logic       scan_en,
  // kind of the tester cycle that starts at the next rising edge of shift_clock, set by the driver
  // while every clock is low
  input  logic [1:0] cycle_kind,
  output int         errors
);

  import scan_protocol_pkg::*;

  localparam longint PERIOD_PS = 10_000;
  localparam longint FIRST_EDGE_PS = 5_000;
  localparam longint WINDOW_PS = 5_000;
  localparam int REPORTED_LEVELS = 4;

  // A cycle is judged once it has ended, from the kind that the driver gave it, the pins that had an
  // edge in it, each change of scan_en and the levels that scan_en took in it. The pins must match
  // the kind, and scan_en must be at 1 through a shift cycle and at 0 through a capture cycle.
  int       cycle = -1;
  logic [1:0] kind = CYCLE_NONE;
  bit [2:0] pulsed;
  longint   changes_at [$];
  bit       seen_low;
  bit       seen_high;
  logic [2:0] pins_before;
  int       level_errors;

  function automatic int cycle_of(longint ps);
    longint offset;
    offset = ps - FIRST_EDGE_PS;
    if (offset < 0) begin
      return -1 - int'((-offset - 1) / PERIOD_PS);
    end
    return int'(offset / PERIOD_PS);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);  // the conversion rounds to the nearest ps
  endfunction

  function automatic string pulsed_names(bit [2:0] pins);
    string names;
    names = "";
    if (pins[0]) names = {names, " clk"};
    if (pins[1]) names = {names, " ring_clk"};
    if (pins[2]) names = {names, " tck"};
    return names;
  endfunction

  function automatic string kind_name(logic [1:0] value);
    case (value)
      CYCLE_DEAD: return "dead";
      CYCLE_SHIFT: return "shift";
      CYCLE_CAPTURE: return "capture";
      default: return "unnamed";
    endcase
  endfunction

  function automatic void level_error(string text);
    if (level_errors < REPORTED_LEVELS) begin
      $error("%s", text);
    end
    level_errors++;
    errors++;
  endfunction

  function automatic void close_cycle();
    foreach (changes_at[i]) begin
      if (pulsed != 3'b000) begin
        $error("scan protocol: scan_en changed %0.3f ns into cycle %0d, in which%s pulsed",
               real'(changes_at[i]) / 1000.0, cycle, pulsed_names(pulsed));
        errors++;
      end else if (changes_at[i] > WINDOW_PS) begin
        $error("scan protocol: scan_en changed %0.3f ns into dead cycle %0d, after its %0.1f ns window",
               real'(changes_at[i]) / 1000.0, cycle, real'(WINDOW_PS) / 1000.0);
        errors++;
      end
    end
    if (cycle >= 0 && kind != CYCLE_NONE) begin
      case (kind)
        CYCLE_DEAD: begin
          if (pulsed != 3'b000) begin
            level_error($sformatf("scan protocol: dead cycle %0d, in which%s pulsed", cycle, pulsed_names(pulsed)));
          end
        end
        CYCLE_SHIFT: begin
          if (pulsed != LEVEL_PINS) begin
            level_error($sformatf("scan protocol: shift cycle %0d, in which%s pulsed, not%s", cycle,
                                  pulsed == 3'b000 ? " none" : pulsed_names(pulsed), pulsed_names(LEVEL_PINS)));
          end
          if (seen_low) begin
            level_error($sformatf("scan protocol: scan_en at 0 in shift cycle %0d", cycle));
          end
        end
        CYCLE_CAPTURE: begin
          if ($countones(pulsed) != 1 || (pulsed & ~LEVEL_PINS) != 3'b000) begin
            level_error($sformatf("scan protocol: capture cycle %0d, in which%s pulsed, not one domain", cycle,
                                  pulsed == 3'b000 ? " none" : pulsed_names(pulsed)));
          end
          if (seen_high) begin
            level_error($sformatf("scan protocol: scan_en at 1 in capture cycle %0d, in which%s pulsed", cycle,
                                  pulsed_names(pulsed)));
          end
        end
        default: begin
          level_error($sformatf("scan protocol: cycle %0d has no kind", cycle));
        end
      endcase
    end
    changes_at.delete();
    pulsed = 3'b000;
  endfunction

  function automatic void advance(longint ps);
    int next;
    next = cycle_of(ps);
    if (next != cycle) begin
      close_cycle();
      cycle = next;
      kind = cycle_kind;
      seen_low = scan_en !== 1'b1;
      seen_high = scan_en !== 1'b0;
    end
  endfunction

  // the levels at time 0 are the tester's starting levels, not changes
  always @(posedge shift_clock) begin
    advance(now_ps());
  end

  always @(clock_pins) begin
    if (now_ps() > 0) begin
      advance(now_ps());
      for (int i = 0; i < 3; i++) begin
        if (clock_pins[i] !== pins_before[i]) begin
          pulsed[i] = 1'b1;
        end
      end
    end
    pins_before = clock_pins;
  end

  always @(scan_en) begin
    if (now_ps() > 0) begin
      advance(now_ps());
      changes_at.push_back(now_ps() - (FIRST_EDGE_PS + longint'(cycle) * PERIOD_PS));
      if (scan_en !== 1'b1) begin
        seen_low = 1'b1;
      end
      if (scan_en !== 1'b0) begin
        seen_high = 1'b1;
      end
    end
  end

  // the verdict on the last cycle, and the count of cycles at the wrong level
  function automatic void finish();
    close_cycle();
    if (level_errors > REPORTED_LEVELS) begin
      $display("scan protocol: %0d more cycles of the wrong kind or level not reported", level_errors - REPORTED_LEVELS);
    end
  endfunction

endmodule
