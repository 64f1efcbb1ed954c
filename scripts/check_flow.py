#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

STAGE_LOGS = [
    "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
    "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
]
MODES = [
    ("flow", "constraints/func.sdc", None),
    ("func", "constraints/func.sdc", "func"),
    ("shift", "constraints/shift.sdc", "shift"),
]

SESSION = r"""
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [glob $platform/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
}
foreach flavor {LVT SLVT} {
  read_liberty $platform/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeram7_256x32.lib
read_db $::env(CHECK_DATABASE)
puts "CHECK sdc begin"
source $::env(CHECK_SDC)
puts "CHECK sdc end"

puts "CHECK setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "CHECK setup end"

if {$::env(CHECK_MODE) eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  puts "CHECK macro_count [llength $macros]"
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      puts "CHECK illegal $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "CHECK illegal $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        puts "CHECK illegal $name overlaps [$other getName]"
      }
    }
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 10} {
          puts "CHECK supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  puts "CHECK supply_count $floating"
  # Cells are off their rows until legalization, so the grid's own
  # connectivity is judged on the floorplan database there.
  if {$::env(CHECK_GRID)} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net {*}$::env(CHECK_GRID_ARGS)} result]} {
        puts "CHECK supply grid $net: $result"
      }
    }
  }
}
puts "CHECK done"
"""


def run_session(database, mode, sdc, signoff_mode, grid=True):
    env = dict(os.environ)
    env["CHECK_GRID"] = "1" if grid else "0"
    # the floorplan holds no placed standard cell yet
    env["CHECK_GRID_ARGS"] = "-floorplanning" if database.endswith("2_floorplan.odb") else ""
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env["CHECK_DATABASE"] = database
    env["CHECK_SDC"] = sdc
    env["CHECK_MODE"] = mode
    env.pop("SIGNOFF_MODE", None)
    if signoff_mode:
        env["SIGNOFF_MODE"] = signoff_mode
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=env, capture_output=True, text=True, timeout=1800)
    finally:
        os.remove(script.name)
    return result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/subotica_icp")
    parser.add_argument("--database", default="3_place.odb")
    parser.add_argument("--through", default=STAGE_LOGS[-1], choices=STAGE_LOGS,
                        help="the last stage whose log is read")
    parser.add_argument("--grid", help="database for the power-grid connectivity check, "
                        "when the main one is not legalized (default: --database)")
    args = parser.parse_args()
    results = os.path.join(args.build, "results", "asap7", "subotica_icp", "base")
    logs = os.path.join(args.build, "logs", "asap7", "subotica_icp", "base")
    failures = []

    def fail(message):
        print("FAIL " + message)
        failures.append(message)

    # the flow's own logs
    for stage in STAGE_LOGS[:STAGE_LOGS.index(args.through) + 1]:
        path = os.path.join(logs, stage + ".log")
        if not os.path.exists(path):
            fail(f"missing report {path}")
            continue
        with open(path, errors="replace") as log:
            for line in log:
                if "[ERROR" in line or (re.search(r"\[WARNING STA-\d+\]", line) and "not found" in line):
                    fail(f"{stage}: {line.strip()}")
                elif re.search(r"\[WARNING (PDN|PPL|MPL)-\d+\]", line) and stage.startswith("2_"):
                    print(f"note {stage}: {line.strip()}")

    # own sessions on the placed database
    database = os.path.join(results, args.database)
    if not os.path.exists(database):
        fail(f"missing database {database}")
    else:
        sessions = [(database, mode, sdc, signoff_mode, not args.grid) for mode, sdc, signoff_mode in MODES]
        if args.grid:
            grid_database = os.path.join(results, args.grid)
            if not os.path.exists(grid_database):
                fail(f"missing database {grid_database}")
            else:
                sessions.append((grid_database, "grid", MODES[0][1], None, True))
        for database, mode, sdc, signoff_mode, grid in sessions:
            output = run_session(database, "flow" if mode == "grid" else mode, sdc, signoff_mode, grid)
            if mode == "grid":
                if "CHECK done" not in output:
                    fail("grid: the openroad session did not finish")
                    print(output[-3000:])
                    continue
                for line in re.findall(r"CHECK supply grid (.*)", output):
                    fail(f"supply: grid {line}")
                print(f"pass grid: power grid checked on {args.grid}")
                continue
            if "CHECK done" not in output:
                fail(f"{mode}: the openroad session did not finish")
                print(output[-3000:])
                continue
            sdc_part = output[output.index("CHECK sdc begin"):output.index("CHECK sdc end")]
            for line in sdc_part.splitlines():
                if re.search(r"(WARNING|ERROR|Error)", line):
                    fail(f"{mode}: {sdc} {line.strip()}")
            setup_part = output[output.index("CHECK setup begin"):output.index("CHECK setup end")]
            for line in setup_part.splitlines()[1:]:
                if line.strip():
                    print(f"note {mode}: {line.strip()}")
            counts = re.findall(r"There (?:is|are) (\d+) unconstrained endpoints?", setup_part)
            count = sum(int(value) for value in counts)
            if mode != "shift" and count:
                fail(f"{mode}: {count} unconstrained endpoints")
            else:
                print(f"pass {mode}: {count} unconstrained endpoints")
            if mode == "flow":
                macros = int(re.search(r"CHECK macro_count (\d+)", output).group(1))
                if macros != 9:
                    fail(f"{macros} macros, expected 9")
                for line in re.findall(r"CHECK illegal (.*)", output):
                    fail(f"illegal macro: {line}")
                supply = int(re.search(r"CHECK supply_count (\d+)", output).group(1))
                for line in re.findall(r"CHECK supply (.*)", output):
                    fail(f"supply: {line}")
                if supply == 0 and macros == 9:
                    print("pass macros legal and every supply pin connected")

    print(f"check_flow: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
