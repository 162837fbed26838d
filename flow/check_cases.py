import json
import subprocess
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).parent
sys.path.insert(0, str(FLOW_DIR))
OPENROAD = ["openroad", "-python", "-no_splash", "-exit"]


def change(placed, case_path, changed):
    """Apply one case's change to a copy of the placed database."""
    from openroad import Design, Tech
    from flow_settings import matches

    case = json.loads(Path(case_path).read_text())
    tech = Tech()
    design = Design(tech)
    design.readDb(placed)
    block = design.getBlock()
    found = [inst for inst in block.getInsts() if matches(inst.getName(), case["instance"])]
    if case["change"] == "orient":
        target = next(inst for inst in found if inst.getMaster().isBlock())
        box = target.getBBox()
        status = target.getPlacementStatus()
        target.setPlacementStatus("PLACED")
        target.setOrient(case["value"])
        target.setLocation(box.xMin(), box.yMin())
        target.setPlacementStatus(status)
    elif case["change"] == "disconnect":
        target = next(inst for inst in found if inst.findITerm(case["pin"]) and inst.findITerm(case["pin"]).getNet())
        target.findITerm(case["pin"]).disconnect()
    elif case["change"] == "move":
        target = found[0]
        status = target.getPlacementStatus()
        target.setPlacementStatus("PLACED")
        box = target.getBBox()
        dbu = block.getDbUnitsPerMicron()
        target.setLocation(box.xMin() + int(case["by_um"][0] * dbu), box.yMin() + int(case["by_um"][1] * dbu))
        target.setPlacementStatus(status)
    elif case["change"] in ("core", "die"):
        import odb

        dbu = block.getDbUnitsPerMicron()
        box = block.getCoreArea() if case["change"] == "core" else block.getDieArea()
        box = odb.Rect(box.xMin(), box.yMin(), box.xMax() + int(case["by_um"][0] * dbu),
                       box.yMax() + int(case["by_um"][1] * dbu))
        if case["change"] == "core":
            block.setCoreArea(box)
        else:
            block.setDieArea(box)
        target = block
    else:
        sys.exit(f"unknown change {case['change']}")
    print(f"{case['change']} {target.getName()}")
    design.writeDb(changed)


def main(placed, case_dir):
    """Each case spoils a copy of the placed design, and the floorplan check must reject it."""
    cases = sorted(Path(case_dir).glob("*.json"))
    if not cases:
        sys.exit(f"no cases in {case_dir}")
    out = Path(placed).parent / "cases"
    out.mkdir(exist_ok=True)
    missed = 0
    for case in cases:
        changed = out / f"{case.stem}.odb"
        subprocess.run([*OPENROAD, __file__, "--change", placed, str(case), str(changed)], check=True,
                       stdout=subprocess.DEVNULL)
        result = subprocess.run([*OPENROAD, str(FLOW_DIR / "check_floorplan.py"), str(changed)],
                                capture_output=True, text=True)
        expect = json.loads(case.read_text())["expect"]
        caught = result.returncode != 0 and expect in result.stdout
        missed += not caught
        print(f"{'caught' if caught else 'MISSED'} {case.stem}: {expect}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    if sys.argv[1] == "--change":
        change(*sys.argv[2:5])
    else:
        main(*sys.argv[1:3])
