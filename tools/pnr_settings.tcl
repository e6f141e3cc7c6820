# Router settings kept in the database

# Turn off crosstalk cures, which no limit asks for
set_signoff_parts -noise_cures 0
