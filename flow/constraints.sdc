# The flow reads the project's constraints through this file, so that an
# edit to them does not start synthesis again.
source $::env(JD_SDC_FILE)
