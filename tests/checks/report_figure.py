"""One figure of a sign-off report"""

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_figure.py REPORT_JSON FIGURE")
try:
    with open(sys.argv[1]) as stream:
        figures = json.load(stream)["figures"]
    print(figures[sys.argv[2]])
except (OSError, ValueError, KeyError) as error:
    print(f"no figure {sys.argv[2]} in {sys.argv[1]} ({type(error).__name__})")
    sys.exit(1)
