# Worst setup (SS) and hold (FF) path of each level and mode from a sign-off folder, as reStructuredText
import re, sys
root = sys.argv[1]
out = []
for level in ("partition", "tile"):
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            path = f"{root}/{level}/timing/{mode}/{corner}/{check}.rpt"
            text = open(path).read()
            paths = ["Startpoint:" + p for p in text.split("Startpoint:")[1:]]
            best = None
            for p in paths:
                m = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", p)
                if m and (best is None or float(m.group(1)) < best[0]):
                    best = (float(m.group(1)), p.rstrip())
            title = f"{level}, {mode} mode, {check} at {corner}: slack {best[0]*1000:+.2f} ps"
            out.append(title + "\n" + "~" * len(title) + "\n\n::\n\n" +
                       "\n".join("    " + line for line in best[1].splitlines()) + "\n")
print("\n".join(out))
