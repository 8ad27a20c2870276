import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
INPUTS = ("FLOORPLAN_CHECK_PLAN", "FLOORPLAN_CHECK_NETLIST", "FLOORPLAN_CHECK_LEFS")


@pytest.fixture(scope="session")
def build():
    missing = [name for name in INPUTS if not os.environ.get(name)]
    if missing:
        pytest.fail(f"set {', '.join(missing)}: the tests need the top's plan, netlist and LEF views")
    return {name: os.environ[name] for name in INPUTS}


@pytest.fixture
def inputs(build, tmp_path):
    flow = tmp_path / "flow"
    shutil.copytree(ROOT / "flow" / "impost_igr", flow)
    plan = tmp_path / "floorplan.json"
    shutil.copy(build["FLOORPLAN_CHECK_PLAN"], plan)
    partition = tmp_path / "partition.toml"
    shutil.copy(ROOT / "flow" / "igr_lane" / "floorplan.toml", partition)
    pending = tmp_path / "pending"
    shutil.copy(ROOT / "signoff" / "pending", pending)
    return {"plan": plan, "config": flow / "config.mk", "partition": partition, "pending": pending,
            "netlist": build["FLOORPLAN_CHECK_NETLIST"], "lefs": build["FLOORPLAN_CHECK_LEFS"].split()}


def run(inputs, pending=True):
    command = [sys.executable, str(SCRIPT), "--targets", str(ROOT / "flow" / "impost_igr" / "targets.json"),
               "--floorplan", str(inputs["plan"]), "--netlist", inputs["netlist"], "--config", str(inputs["config"]),
               "--partition-settings", str(inputs["partition"])]
    command += [word for lef in inputs["lefs"] for word in ("--lef", lef)]
    if pending:
        command += ["--pending", str(inputs["pending"])]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def verdict(output, name):
    """Last word of the line that reports a target."""
    for line in output.splitlines():
        if line[:42].rstrip() == name or line.startswith(name + " "):
            return line.split()[-1] if " ERROR " not in line else "ERROR"
    raise AssertionError(f"no line for {name} in:\n{output}")


def edit_plan(inputs, change):
    plan = json.loads(inputs["plan"].read_text())
    change(plan)
    inputs["plan"].write_text(json.dumps(plan))


def edit_text(path, pattern, replacement):
    text = path.read_text()
    changed = re.sub(pattern, replacement, text, count=1, flags=re.M)
    assert changed != text, f"{pattern} not found in {path}"
    path.write_text(changed)


def test_settings_as_committed(inputs):
    status, output = run(inputs)
    assert status == 0, output
    assert verdict(output, "outline.area_um2") == "pending"
    assert verdict(output, "pins.W") == "ok"
    assert output.splitlines()[-1].startswith("CHECK OPEN"), output


def test_outline_fails_without_pending_list(inputs):
    status, output = run(inputs, pending=False)
    assert status == 1
    assert verdict(output, "outline.area_um2") == "FAIL"


def test_sram_orientation(inputs):
    def change(plan):
        next(ram for ram in plan["rams"] if ram["bank"] == 3 and ram["index"] == 0)["orient"] = "R0"
    edit_plan(inputs, change)
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "macros.fakeram7_64x256.orientation") == "FAIL"
    assert verdict(output, "macros.fakeram7_64x256.pin_edge") == "FAIL"


def test_pin_side(inputs):
    def change(plan):
        next(group for group in plan["pins"] if group["ports"] == "h*")["edge"] = "E"
    edit_plan(inputs, change)
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "pins.W") == "FAIL"


def test_partition_order(inputs):
    def change(plan):
        slots = {slot["lane"]: slot for slot in plan["partitions"]}
        slots[2]["x"], slots[3]["x"] = slots[3]["x"], slots[2]["x"]
    edit_plan(inputs, change)
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "partitions.order") == "FAIL"


def test_partition_channel(inputs):
    def change(plan):
        next(slot for slot in plan["partitions"] if slot["lane"] == 7)["x"] += 1.0
    edit_plan(inputs, change)
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "partitions.channel_um") == "FAIL"


def test_register_file_row(inputs):
    def change(plan):
        plan["regfiles"][0]["y"] = plan["lane"]["y"]
    edit_plan(inputs, change)
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "macros.fakeregfile_32x46.row") == "FAIL"


def test_partition_slot_left_out(inputs):
    edit_plan(inputs, lambda plan: plan["partitions"].pop())
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "floorplan slots (igr_lane)") == "FAIL"


def test_pin_group_left_out(inputs):
    edit_plan(inputs, lambda plan: plan["pins"].remove(next(group for group in plan["pins"] if group["ports"] == "h*")))
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "pins (floorplan groups)") == "FAIL"


def test_m7_stripe_left_out(inputs):
    edit_plan(inputs, lambda plan: plan["m7"]["positions"].pop())
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "m7_reservation.stripes") == "FAIL"
    assert verdict(output, "m7_reservation.share") == "FAIL"


def test_router_top_layer(inputs):
    edit_text(inputs["config"], r"^export MAX_ROUTING_LAYER = M7$", "export MAX_ROUTING_LAYER = M8")
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "routing.signal_top_layer") == "FAIL"
    assert verdict(output, "routing.supply_only_layers") == "FAIL"


def test_global_route_layers(inputs):
    edit_text(inputs["config"].parent / "fastroute.tcl", r"-signal M2-M7", "-signal M2-M9")
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "routing.signal_top_layer") == "FAIL"


def test_supply_pin_layer(inputs):
    edit_text(inputs["config"].parent / "pdn.tcl", r"-pins M9", "-pins M8")
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "routing.supply_pin_layer") == "FAIL"


def test_partition_utilization(inputs):
    edit_text(inputs["partition"], r"^utilization = .*$", "utilization = 0.62")
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "partitions.placed_utilization") == "FAIL"


def test_pending_row_of_a_met_target(inputs):
    with inputs["pending"].open("a") as pending:
        pending.write("check_floorplan/pins.W   a row with nothing under it\n")
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "check_floorplan/pins.W") == "ERROR"


def test_pending_row_of_no_target(inputs):
    with inputs["pending"].open("a") as pending:
        pending.write("check_floorplan/pins.X   a row that names no target\n")
    status, output = run(inputs)
    assert status == 1
    assert verdict(output, "check_floorplan/pins.X") == "ERROR"


def test_pending_row_without_target(inputs):
    with inputs["pending"].open("a") as pending:
        pending.write("check_floorplan          a row for the whole check\n")
    status, output = run(inputs)
    assert status == 1
    assert output.splitlines()[-1].startswith("CHECK ERROR"), output
