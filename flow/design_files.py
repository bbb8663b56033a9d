"""Design file lists from design.json"""

import json
import sys


def main():
    design_json, field = sys.argv[1], sys.argv[2]
    root = sys.argv[3] if len(sys.argv) > 3 else ""
    with open(design_json) as handle:
        design = json.load(handle)

    # Print one field, with paths from the project root
    if field == "top":
        print(design["top"])
    elif field in ("files", "inc"):
        paths = design.get(field) or []
        print(" ".join(f"{root}/{path}" if root else path for path in paths))
    elif field == "defines":
        defines = design.get("defines") or {}
        if isinstance(defines, dict):
            print(" ".join(f"-D{name}={value}" for name, value in defines.items()))
        else:
            print(" ".join(f"-D{name}" for name in defines))
    else:
        sys.exit(f"design_files.py: unknown field {field}")


if __name__ == "__main__":
    main()
