# ===========================================================================
# tool_session.py : one tool run on a script, logged
# ===========================================================================

import subprocess


class SessionError(Exception):
    pass


def run_tool(tool, script, environment, log, timeout):
    """Runs the tool on the script with its output in log; returns the log text and exit code."""
    try:
        with open(log, "w") as output:
            result = subprocess.run([tool, "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
    except FileNotFoundError:
        raise SessionError(f"{tool} is not installed")
    except subprocess.TimeoutExpired:
        raise SessionError(f"timed out after {timeout} s, see {log}")
    return log.read_text(errors="replace"), result.returncode
