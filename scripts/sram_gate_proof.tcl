yosys -import

set rtl $::env(SRAM_GATE_RTL)
set libraries $::env(SRAM_GATE_LIBS)

# holding buffer wiring
# every sram takes its write enable from the buffer's write port and its write clock from the gate
# that the write clock enable opens, and likewise for the read
foreach library $libraries {
  read_liberty -lib $library
}
read_slang --top rra_holding_buffer $rtl/rra_holding_buffer.sv $rtl/rra_sram_clock_gate.sv $rtl/rra_sram_64x64.sv
hierarchy -top rra_holding_buffer
opt_clean
yosys cd rra_holding_buffer

log "sram gate check: rra_holding_buffer write"
select -assert-count 4 t:fakeregfile_64x64
select -assert-count 4 w:buf_write {%co:+[wen_in]} w:write_clock_enable {%co:+[ENA]} {%co:+[GCLK]} {%co:+[wclk]} %i t:fakeregfile_64x64 %i

log "sram gate check: rra_holding_buffer read"
select -assert-count 4 w:buf_read {%co:+[ren_in]} w:read_clock_enable {%co:+[ENA]} {%co:+[GCLK]} {%co:+[rclk]} %i t:fakeregfile_64x64 %i

yosys cd
design -reset

# top wiring
# each channel's buffer takes its accesses and both clock enables from the same channel's aligner;
# the nets are split into bits first, so that a channel on another bit of a bus does not match
foreach library $libraries {
  read_liberty -lib $library
}
read_slang --top rra_top --blackboxed-module rra_retry_aligner --blackboxed-module rra_holding_buffer {*}[lsort [glob $rtl/*.sv]]
hierarchy -top rra_top
opt_clean
splitnets
yosys cd rra_top

select -assert-count 8 t:rra_retry_aligner
select -assert-count 8 t:rra_holding_buffer

foreach channel {0 1 2 3 4 5 6 7} {
  foreach {aligner_port buffer_port} {buf_write buf_write buf_write_clock_enable write_clock_enable buf_read buf_read buf_read_clock_enable read_clock_enable} {
    log "sram gate check: channel $channel $aligner_port"
    select -assert-count 1 u_aligner_ch$channel %co:+\[$aligner_port\] u_buffer_ch$channel %ci:+\[$buffer_port\] %i
  }
}

yosys cd
design -reset

# aligner proof
# with one step and no initial state, the registers and inputs take every value, so the proof holds
# in every state whether it can be reached or not
read_slang --top rra_sram_gate_checker $rtl/rra_retry_aligner.sv scripts/rra_sram_gate_checker.sv
hierarchy -top rra_sram_gate_checker
yosys proc
flatten
memory -nomap
memory_map
opt_clean

log "sram gate check: rra_retry_aligner write and read"
sat -seq 1 -timeout 600 -verify -prove write_covered 1 -prove read_covered 1 \
  -show write_covered,read_covered \
  -show u_aligner.in_valid,u_aligner.in_status,u_aligner.credit_ready,u_aligner.empty,u_aligner.full \
  -show u_aligner.head_hole,u_aligner.hole_hit,u_aligner.bypass,u_aligner.buf_write,u_aligner.buf_write_clock_enable \
  -show u_aligner.head,u_aligner.frees_head,u_aligner.slot_held,u_aligner.next_held,u_aligner.buf_read,u_aligner.buf_read_clock_enable

log "sram gate check: done"
