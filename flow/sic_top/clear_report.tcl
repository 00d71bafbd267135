# The register block's clear reports after hresetn, mended on its spares
# (stage 10_metal of commit aecaff2; no longer part of the build)
#
# Reports are ignored until the marked first image's handshake has ended
# and, when a status is in flight then, until that status's handshake has
# ended too. A new register, marked_done, remembers that the handshake has
# ended, and status_stale takes a new next state. The kit's scan flops have
# only QN, so a register's net carries its complement.

proc register_n {name} { eco_register_output u_regs.$name }
set block [ord::get_db_block]
set hresetn [eco_port_net hresetn]
set hclk [[$block findBTerm hclk] getNet]
set image_marked_n [register_n image_marked]
set request_n [register_n cfg_request]
set acknowledged_n [register_n u_cfg_sync.stage2]
set status_synced_n [register_n u_status_sync.stage2]
set status_taken_n [register_n status_acknowledge]
set stale_n [register_n status_stale]

# The marked image's handshake has ended, now or at an earlier edge
set handshake_over [eco_gate handshake_over AND3x1 [dict create A $image_marked_n B $request_n C $acknowledged_n]]
set marked_ended [eco_gate marked_ended OR2x2 [dict create B $handshake_over]]
set done_next [eco_gate marked_done_next AND2x2 [dict create A $hresetn B $marked_ended]]
set done_n [eco_flop marked_done u_regs.marked_done $hclk $done_next]
set done [eco_gate marked_done_value INVx1 [dict create A $done_n]]
eco_connect $marked_ended A $done

# status_stale: set by hresetn, cleared once the handshake has ended with no
# status in flight
set stale_clear [eco_gate stale_clear AND3x1 [dict create A $marked_ended B $status_synced_n C $status_taken_n]]
set stale_next [eco_gate stale_next OAI21xp5 [dict create A1 $stale_n A2 $stale_clear B $hresetn]]
set register [eco_register u_regs.status_stale]
set old [eco_cut [$register findITerm D]]
eco_note "status_stale: D moved from [$old getName] to [$stale_next getName]"
eco_join [$register findITerm D] $stale_next
