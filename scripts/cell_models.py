"""Kit cell models for netlist simulation"""

import glob
import os
import re

# Flop outputs get 20 ps so that a flop on a gated clock, whose edge comes some zero-delay steps later,
# still takes its neighbour's old value.
CLOCK_TO_Q = "#0.02"


def model_files():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    folder = os.path.join(platform, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        raise FileNotFoundError("no kit cell models in %s" % folder)
    return files


def write_models(work, flavours=("L", "SL")):
    """Write run-time copies of the kit's RVT models under each flavour's suffix"""
    written = []
    outputs = {}
    for path in model_files():
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+?)_R\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            names = set()
            for line in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in line.split(","))
            outputs[match.group(1)] = names
        if "_SEQ_" in path:
            text = re.sub(r"\bbuf\s*\((QN?),", r"buf %s (\1," % CLOCK_TO_Q, text)
        for flavour in flavours:
            target = os.path.join(work, "%s_%s.v" % (os.path.basename(path)[:-2], flavour))
            with open(target, "w") as output:
                output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            written.append(target)
    return written, outputs
