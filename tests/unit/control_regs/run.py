#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import runner  # noqa: E402

runner.main(__file__, runner.sources("control_regs", "sync_2ff", "reset_sync"))
