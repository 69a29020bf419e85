"""Post-route hold ECO, the chosen delay cells on a routed level: placed (HOLD_ECO_STEP=place), then routed
(HOLD_ECO_STEP=route) by a detailed route of the whole database, in which only their nets lack wires."""

import os
import re
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
env = os.environ
level_dir = env["LEVEL_DIR"]
start = time.time()


def lap(label):
    global start
    print(f"hold_eco: {label:<28} {time.time() - start:6.1f} s", flush=True)
    start = time.time()


step = env["HOLD_ECO_STEP"]
placed = f"{level_dir}/hold_eco_placed.odb"
design.readDb(env["STAGE_IN"] if step == "place" else placed)
tcl("source $::env(FLOW_DIR)/corners.tcl")
tcl("set ::clock_tree_built 1")
tcl("source $::env(FLOW_DIR)/design_setup.tcl")
tcl("source $::env(FLOW_DIR)/cell_record.tcl")
top_layer = env["TOP_ROUTING_LAYER"]
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}")
block = design.getBlock()
lap("read database and views")

if step == "place":
    # Incremental global route tracks the nets that the edits below touch, from
    # the guides that the database keeps
    tcl("global_route -start_incremental -allow_congestion")
    lap("incremental route start")

    before = {inst.getName() for inst in block.getInsts()}
    tcl("""
    proc front_cell {pin} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    """)

    # Delay cells, each beside the pin that it serves, in front of the cells
    # already inserted there
    tcl("""
    set before [instance_names]
    set choices [open $::env(HOLD_ECO_FILE)]
    while {[gets $choices line] >= 0} {
      lassign $line name cell cells
      set load [get_pins $name]
      for {set added 0} {$added < $cells} {incr added} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_eco -net_name hold_eco_net \\
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set load [get_pins [[front_cell $load] getName]/A]
      }
    }
    close $choices
    record_inserted hold_eco $before
    """)
    new_cells = [inst for inst in block.getInsts() if inst.getName() not in before]
    lap("delay cells")

    # Legalize the new cells alone: every other cell is locked meanwhile
    placement = {}
    for inst in block.getInsts():
        if inst.getName() in before and not inst.isFixed():
            placement[inst] = inst.getPlacementStatus()
            inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst, status in placement.items():
        inst.setPlacementStatus(status)
    tcl("check_placement -verbose")
    tcl("global_connect")
    lap("legalization")

    # Wires of the nets on the new cells' pins go, and global route gives them
    # new guides
    touched = {}
    for inst in new_cells:
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            touched[net.getName()] = net
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
    print(f"hold_eco: {len(touched)} nets to route: {' '.join(sorted(touched))}")
    tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {level_dir}/hold_eco_congestion.rpt")
    lap("incremental global route")

    # Pin access for every pin while every net is still regular, so that the
    # routing session can read it from the database
    tcl(f"set_thread_count {env['ROUTE_THREADS']}")
    tcl("pin_access")
    tcl(f"set_thread_count {env['THREADS']}")
    tcl(f"write_db {placed}")
    lap("pin access")

else:
    # The nets to route are those that the place step or the last round left
    # with guides and no wire. Every other net keeps its routed wire as a
    # regular net, so the router checks the new wires against all of its
    # rules, and can move a neighbour's wire where it must. Its first passes
    # still run a worker on every tile of the die (about 20 minutes here). An
    # earlier form of this stage held the other nets as special wiring to save
    # that time, and the router then skipped corner spacing and end-of-line
    # rules against them: sign-off found 14 faults where the router reported none.
    touched = {net.getName(): net for net in block.getNets()
               if net.getWire() is None and not net.isSpecial() and len(net.getGuides()) > 0}
    print(f"hold_eco: {len(touched)} nets to route")

    # The router can stop with DRT-1231 on a pin of a net that the ECO did not
    # touch, whose access point the new cells took. Such a net loses its wire
    # too, and the next round routes it again from this database.
    messages = f"{level_dir}/hold_eco_route_messages.log"
    tcl(f"set_thread_count {env['ROUTE_THREADS']}")
    tcl(f"utl::teeFileBegin {messages}")
    failed = tcl(f"if {{[catch {{detailed_route -output_drc {level_dir}/hold_eco_drc.rpt "
                 f"-droute_end_iter {env['DROUTE_END_ITER']} -verbose 1}} message]}} {{set message}} else {{set ok 1}}")
    tcl("utl::teeFileEnd")
    tcl(f"set_thread_count {env['THREADS']}")
    lap("detailed route")
    if failed != "1":
        pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", open(messages).read())
        if not failed.startswith("DRT-1231") or not pins:
            raise SystemExit(f"hold_eco: the detailed route stopped: {failed}")
        released = set()
        for pin in pins:
            inst_name, term_name = pin.rsplit("/", 1)
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
            term = inst.findITerm(term_name) if inst is not None else None
            net = term.getNet() if term is not None else None
            if net is None:
                raise SystemExit(f"hold_eco: no net on {pin}, the pin without an access point")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            released.add(net.getName())
        tcl(f"write_db {placed}")
        print(f"hold_eco: DRT-1231 on {' '.join(pins)}; next round routes {' '.join(sorted(released))} as well")
        raise SystemExit(0)

    unrouted = [name for name, net in touched.items() if net.getWire() is None]
    if unrouted:
        raise SystemExit(f"hold_eco: {len(unrouted)} nets were not routed: {' '.join(unrouted)}")
    tcl(f"check_antennas -report_file {level_dir}/hold_eco_antenna.rpt")
    drc = f"{level_dir}/hold_eco_drc.rpt"
    markers = sum(1 for line in open(drc) if line.lstrip().startswith("violation type:"))
    print(f"hold_eco: {markers} router markers after the ECO")
    lap("checks")

    # A marker left at the router's last pass: both nets of each marker lose
    # their wires, and the next round routes them again from this database.
    if markers:
        released = set()
        for name in re.findall(r"net:(\S+)", open(drc).read()):
            net = block.findNet(name)
            if net is not None and net.getWire() is not None and len(net.getGuides()) > 0:
                odb.dbWire_destroy(net.getWire())
                released.add(name)
        if not released:
            raise SystemExit(f"hold_eco: {markers} router markers and no net to route again")
        tcl(f"write_db {placed}")
        print(f"hold_eco: next round routes {' '.join(sorted(released))}")
        raise SystemExit(0)

    tcl(f"write_db {env['STAGE_OUT']}")
    lap("database written")

    # Timing after re-extraction, once the database is written
    tcl("define_process_corner -ext_model_index 0 X")
    tcl("extract_parasitics -ext_model_file $platform/rcx_patterns.rules")
    tcl(f"write_spef {level_dir}/hold_eco_after.spef")
    for corner in ("SS", "FF"):
        tcl(f"read_spef -corner {corner} {level_dir}/hold_eco_after.spef")
    lap("extraction")
    for corner in ("SS", "FF"):
        print(tcl(f'format "hold_eco: after {corner} setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" '
                  f"[worst_slack -corner {corner} -max] [total_negative_slack -corner {corner} -max] "
                  f"[worst_slack -corner {corner} -min] [total_negative_slack -corner {corner} -min]"))
    tcl(f"report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > {level_dir}/hold_eco_after_FF.rpt")
    tcl(f"report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > {level_dir}/hold_eco_after_SS.rpt")
    lap("timing after")
