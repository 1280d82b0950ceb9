"""Reference model of toccoa-btu."""
