# Repairs buffer for slew and load limits only
# Without this, repairs also cure nets that switching neighbours could throw
# (RSZ-9972, RSZ-9976), which no limit asks for and which overflowed the top's
# routes. The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0
