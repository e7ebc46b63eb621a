import json
import sys
from pathlib import Path

design_path, source = sys.argv[1], Path(sys.argv[2])
design = json.loads(Path(design_path).read_text())


def moved(paths):
    return [str(source / path) for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["spec"] = str(source / design["spec"]) if (source / design["spec"]).exists() else design["spec"]
design["model"] = str(source / design["model"])
print(json.dumps(design, indent=1))
